module reg_port (
  // register port, mgmt domain
  input  logic mgmt_clk,
  input  logic mgmt_rst_n,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic reg_error,

  // register bus, core domain
  input  logic core_clk,
  input  logic core_rst_n,
  output logic bus_req,
  output logic bus_write,
  output logic [11:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic bus_done,
  input  logic [31:0] bus_rdata,
  input  logic bus_error
);

  typedef enum logic [1:0] {
    MGMT_IDLE,
    MGMT_CROSS,
    MGMT_DONE
  } mgmt_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACKED
  } core_state_t;

  mgmt_state_t mgmt_state;
  core_state_t core_state;

  logic mgmt_hold;
  logic mgmt_idle;
  logic core_hold;
  logic core_idle;
  logic core_hold_sync;

  logic request_valid;
  logic request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;

  logic cross_req;
  logic cross_req_sync;
  logic cross_ack;
  logic cross_ack_sync;
  logic [31:0] response_rdata;
  logic response_error;

  logic core_armed;
  logic drop_answer;

  // hold flags of both sides; the settle count covers a stale echo from the
  // mgmt side, which is ten times slower than core
  reset_handshake #(
    .SETTLE_CYCLES(32)
  ) u_handshake (
    .a_clk(mgmt_clk),
    .a_rst_n(mgmt_rst_n),
    .a_hold(mgmt_hold),
    .a_idle(mgmt_idle),
    .b_clk(core_clk),
    .b_rst_n(core_rst_n),
    .b_hold(core_hold),
    .b_idle(core_idle)
  );

  // port input registers
  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= reg_req;
    end
  end

  // the master holds these stable until reg_ack, so the core side may sample them
  always_ff @(posedge mgmt_clk) begin
    request_write <= reg_write;
    request_addr <= reg_addr;
    request_wdata <= reg_wdata;
  end

  // the core flag on its own, so that a request meets an error rather than a wait
  // while core is in reset, even when the mgmt side's own hold is still pending
  sync_2ff u_core_hold_sync (
    .clk(mgmt_clk),
    .d(core_hold),
    .q(core_hold_sync)
  );

  sync_2ff u_ack_sync (
    .clk(mgmt_clk),
    .d(cross_ack),
    .q(cross_ack_sync)
  );

  // mgmt side
  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      mgmt_state <= MGMT_IDLE;
      cross_req <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      case (mgmt_state)
        MGMT_IDLE: begin
          if (request_valid && (core_hold_sync || (mgmt_idle && !mgmt_hold))) begin
            reg_ack <= 1'b1;
            reg_rdata <= '0;
            reg_error <= 1'b1;
            mgmt_state <= MGMT_DONE;
          end else if (request_valid && !mgmt_idle && !cross_ack_sync) begin
            cross_req <= 1'b1;
            mgmt_state <= MGMT_CROSS;
          end
        end
        MGMT_CROSS: begin
          if (mgmt_idle || core_hold_sync) begin
            cross_req <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= '0;
            reg_error <= 1'b1;
            mgmt_state <= MGMT_DONE;
          end else if (cross_ack_sync) begin
            cross_req <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= response_rdata;
            reg_error <= response_error;
            mgmt_state <= MGMT_DONE;
          end
        end
        default: begin
          if (!request_valid) begin
            mgmt_state <= MGMT_IDLE;
          end
        end
      endcase
    end
  end

  sync_2ff u_req_sync (
    .clk(core_clk),
    .d(cross_req),
    .q(cross_req_sync)
  );

  // core side: a request level still high from before a core reset is not taken;
  // the side arms only after it has seen the level low
  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      core_armed <= 1'b0;
    end else if (!cross_req_sync) begin
      core_armed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      cross_ack <= 1'b0;
      bus_req <= 1'b0;
      drop_answer <= 1'b0;
    end else begin
      bus_req <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          drop_answer <= 1'b0;
          if (cross_req_sync && core_armed && !core_idle) begin
            bus_req <= 1'b1;
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (bus_done) begin
            if (drop_answer || core_idle) begin
              core_state <= CORE_IDLE;
            end else begin
              cross_ack <= 1'b1;
              core_state <= CORE_ACKED;
            end
          end else if (core_idle) begin
            drop_answer <= 1'b1;
          end
        end
        default: begin
          if (!cross_req_sync || core_idle) begin
            cross_ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // request captured on acceptance, response held until the next request
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_IDLE && cross_req_sync) begin
      bus_write <= request_write;
      bus_addr <= request_addr;
      bus_wdata <= request_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_state == CORE_BUSY && bus_done) begin
      response_rdata <= bus_rdata;
      response_error <= bus_error;
    end
  end

endmodule
