module reg_bus
  import isonoe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // requests from the register port
  input  logic bus_req,
  input  logic bus_write,
  input  logic [11:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic bus_done,
  output logic [31:0] bus_rdata,
  output logic bus_error,

  // configuration bus to the lanes
  output logic [LANES-1:0] cfg_req,
  output logic cfg_write,
  output logic [7:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [LANES-1:0] cfg_ack,
  input  logic [LANES*32-1:0] cfg_rdata,

  // lane gates held open for an access
  output logic [LANES-1:0] lane_access,
  input  logic [LANES-1:0] lane_gate_open,

  // settings
  output logic wake_enable,
  output logic refresh_enable,
  output logic [15:0] wake_limit,
  output logic [15:0] refresh_interval,
  output logic [15:0] refresh_length,

  // status and events
  input  logic [2:0] rx_state,
  input  logic [1:0] tx_state,
  input  logic [LANES-1:0] lanes_locked,
  input  logic [LANES-1:0] lanes_detecting,
  input  logic [15:0] wake_time,
  input  logic [6:0] skew_words,
  input  logic check_passed,
  input  logic check_failed,
  input  logic [5:0] event_set,
  input  logic tx_gap
);

  localparam logic [31:0] ID_VALUE = 32'h49534E01;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_EVENTS = 8'h0C;
  localparam logic [7:0] ADDR_WAKE_LIMIT = 8'h10;
  localparam logic [7:0] ADDR_WAKE_TIME = 8'h14;
  localparam logic [7:0] ADDR_REFRESH_INTERVAL = 8'h18;
  localparam logic [7:0] ADDR_REFRESH_LENGTH = 8'h1C;
  localparam logic [7:0] ADDR_SKEW = 8'h20;
  localparam logic [7:0] ADDR_CHECKS = 8'h24;

  // the register stages beside the lanes add a cycle each way, and the timeout leaves the lane its
  // own 32 cycles
  localparam int GATE_SETTLE = 4;
  localparam int STAGE_CYCLES = 2;
  localparam int LANE_TIMEOUT = 32 + STAGE_CYCLES;
  localparam int EVENT_BITS = 8;

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_OPEN,
    BUS_LANE
  } bus_state_t;

  bus_state_t state;

  logic top_access;
  logic lane_range;
  logic [3:0] lane_number;
  logic [LANES-1:0] lane_select;
  logic [LANES-1:0] lane_chosen;
  logic gate_seen;
  logic [2:0] open_count;
  logic [5:0] wait_count;
  logic lane_answered;
  logic [31:0] lane_rdata;

  logic [31:0] status;
  logic [EVENT_BITS-1:0] events;
  logic lane_timeout;
  logic [6:0] skew;
  logic [15:0] checks_passed;
  logic [15:0] checks_failed;

  logic top_hit;
  logic [31:0] top_rdata;
  logic write_control;
  logic write_events;
  logic write_wake_limit;
  logic write_refresh_interval;
  logic write_refresh_length;

  // address decode
  assign top_access = bus_addr[11:8] == 4'd0;
  assign lane_number = bus_addr[11:8] - 4'd1;
  assign lane_range = !top_access && bus_addr[11:8] <= 4'(LANES);

  always_comb begin
    lane_select = '0;
    lane_select[lane_number[2:0]] = 1'b1;
  end

  // top register read
  always_comb begin
    top_hit = 1'b1;
    top_rdata = '0;
    case (bus_addr[7:0])
      ADDR_ID: top_rdata = ID_VALUE;
      ADDR_CONTROL: top_rdata = {30'd0, refresh_enable, wake_enable};
      ADDR_STATUS: top_rdata = status;
      ADDR_EVENTS: top_rdata = {{(32 - EVENT_BITS){1'b0}}, events};
      ADDR_WAKE_LIMIT: top_rdata = {16'd0, wake_limit};
      ADDR_WAKE_TIME: top_rdata = {16'd0, wake_time};
      ADDR_REFRESH_INTERVAL: top_rdata = {16'd0, refresh_interval};
      ADDR_REFRESH_LENGTH: top_rdata = {16'd0, refresh_length};
      ADDR_SKEW: top_rdata = {25'd0, skew};
      ADDR_CHECKS: top_rdata = {checks_failed, checks_passed};
      default: top_hit = 1'b0;
    endcase
  end

  // top register write strobes
  always_comb begin
    write_control = 1'b0;
    write_events = 1'b0;
    write_wake_limit = 1'b0;
    write_refresh_interval = 1'b0;
    write_refresh_length = 1'b0;
    if (state == BUS_IDLE && bus_req && bus_write && top_access) begin
      case (bus_addr[7:0])
        ADDR_CONTROL: write_control = 1'b1;
        ADDR_EVENTS: write_events = 1'b1;
        ADDR_WAKE_LIMIT: write_wake_limit = 1'b1;
        ADDR_REFRESH_INTERVAL: write_refresh_interval = 1'b1;
        ADDR_REFRESH_LENGTH: write_refresh_length = 1'b1;
        default: ;
      endcase
    end
  end

  // lane answer
  assign lane_answered = |(cfg_ack & lane_chosen);

  always_comb begin
    lane_rdata = '0;
    for (int n = 0; n < LANES; n++) begin
      lane_rdata = lane_rdata | (cfg_rdata[32*n +: 32] & {32{lane_chosen[n]}});
    end
  end

  always_ff @(posedge clk) begin
    gate_seen <= |(lane_gate_open & lane_chosen);
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= BUS_IDLE;
      lane_chosen <= '0;
      lane_access <= '0;
      cfg_req <= '0;
      open_count <= '0;
      wait_count <= '0;
      bus_done <= 1'b0;
      bus_error <= 1'b0;
      lane_timeout <= 1'b0;
    end else begin
      bus_done <= 1'b0;
      lane_timeout <= 1'b0;
      case (state)
        BUS_IDLE: begin
          if (bus_req) begin
            if (top_access) begin
              bus_done <= 1'b1;
              bus_error <= !top_hit;
            end else if (lane_range) begin
              lane_chosen <= lane_select;
              lane_access <= lane_select;
              open_count <= '0;
              state <= BUS_OPEN;
            end else begin
              bus_done <= 1'b1;
              bus_error <= 1'b1;
            end
          end
        end
        BUS_OPEN: begin
          if (!gate_seen) begin
            open_count <= '0;
          end else if (open_count == 3'(GATE_SETTLE - 1)) begin
            cfg_req <= lane_chosen;
            wait_count <= '0;
            state <= BUS_LANE;
          end else begin
            open_count <= open_count + 3'd1;
          end
        end
        default: begin
          wait_count <= wait_count + 6'd1;
          if (lane_answered) begin
            cfg_req <= '0;
            lane_access <= '0;
            bus_done <= 1'b1;
            bus_error <= 1'b0;
            state <= BUS_IDLE;
          end else if (wait_count == 6'(LANE_TIMEOUT - 1)) begin
            cfg_req <= '0;
            lane_access <= '0;
            bus_done <= 1'b1;
            bus_error <= 1'b1;
            lane_timeout <= 1'b1;
            state <= BUS_IDLE;
          end
        end
      endcase
    end
  end

  // answer data
  always_ff @(posedge clk) begin
    if (state == BUS_IDLE && bus_req) begin
      bus_rdata <= (top_access && top_hit) ? top_rdata : '0;
    end else if (state == BUS_LANE) begin
      bus_rdata <= lane_answered ? lane_rdata : '0;
    end
  end

  // configuration bus fields, held through the access
  always_ff @(posedge clk) begin
    if (state == BUS_IDLE && bus_req) begin
      cfg_write <= bus_write;
      cfg_addr <= bus_addr[7:0];
      cfg_wdata <= bus_wdata;
    end
  end

  // settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_enable <= 1'b1;
      refresh_enable <= 1'b1;
      wake_limit <= 16'd2125;
      refresh_interval <= 16'd1000;
      refresh_length <= 16'd1400;
    end else begin
      if (write_control) begin
        wake_enable <= bus_wdata[0];
        refresh_enable <= bus_wdata[1];
      end
      if (write_wake_limit) begin
        wake_limit <= bus_wdata[15:0];
      end
      if (write_refresh_interval) begin
        refresh_interval <= bus_wdata[15:0];
      end
      if (write_refresh_length) begin
        refresh_length <= bus_wdata[15:0];
      end
    end
  end

  // events: a hardware set in the same cycle as a write of one wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else if (write_events) begin
      events <= (events & ~bus_wdata[EVENT_BITS-1:0]) | {tx_gap, lane_timeout, event_set};
    end else begin
      events <= events | {tx_gap, lane_timeout, event_set};
    end
  end

  // status and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
      skew <= '0;
      checks_passed <= '0;
      checks_failed <= '0;
    end else begin
      status <= {8'd0, lanes_detecting, lanes_locked, 2'd0, tx_state, 1'b0, rx_state};
      skew <= skew_words;
      if (check_passed && checks_passed != 16'hFFFF) begin
        checks_passed <= checks_passed + 16'd1;
      end
      if (check_failed && checks_failed != 16'hFFFF) begin
        checks_failed <= checks_failed + 16'd1;
      end
    end
  end

endmodule
