module lane_regs
  import isonoe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // configuration bus
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [7:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  // status
  input  logic locked,
  input  logic slow_pass,
  input  logic [OFFSET_BITS-1:0] offset,
  input  logic [1:0] marker_type,
  input  logic [7:0] marker_count,
  input  logic [15:0] markers_delivered,
  input  logic [15:0] lock_losses,

  // control toward the rx domain
  output logic [2:0] tolerance,
  output logic [2:0] miss_limit,
  output logic control_toggle,

  // underflow count from the tx domain
  input  logic [15:0] underflow_snapshot,
  input  logic underflow_toggle,
  output logic underflow_taken
);

  localparam logic [7:0] ADDRESS_STATUS = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_COUNTS = 8'h08;
  localparam logic [7:0] ADDRESS_TX_COUNTS = 8'h0C;

  logic request;
  logic write;
  logic [7:0] address;
  logic [31:0] write_data;
  logic answered;
  logic access;
  logic control_write;
  logic after_reset;
  logic underflow_sync;
  logic [15:0] underflows;
  logic [31:0] read_value;

  // bus input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    write <= cfg_write;
    address <= cfg_addr;
    write_data <= cfg_wdata;
  end

  // one answer per request; the request is seen low again before the next one
  assign access = request && !answered;
  assign control_write = access && write && (address == ADDRESS_CONTROL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answered <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      answered <= request && (answered || access);
      cfg_ack <= access;
    end
  end

  always_comb begin
    case (address)
      ADDRESS_STATUS: read_value = {marker_count, 6'd0, marker_type, 5'd0, offset, 2'd0, slow_pass, locked};
      ADDRESS_CONTROL: read_value = {25'd0, miss_limit, 1'b0, tolerance};
      ADDRESS_COUNTS: read_value = {lock_losses, markers_delivered};
      ADDRESS_TX_COUNTS: read_value = {16'd0, underflows};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (access) begin
      cfg_rdata <= write ? 32'd0 : read_value;
    end
  end

  // lane control; the toggle also flips once after reset so that the rx side reloads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tolerance <= 3'(MARKER_TOLERANCE_DEFAULT);
      miss_limit <= 3'd3;
      control_toggle <= 1'b0;
      after_reset <= 1'b1;
    end else begin
      after_reset <= 1'b0;
      if (control_write) begin
        tolerance <= write_data[2:0];
        miss_limit <= write_data[6:4];
      end
      if (control_write || after_reset) begin
        control_toggle <= !control_toggle;
      end
    end
  end

  // tx underflow count, taken when its toggle changes
  sync_2ff u_underflow (
    .clk(clk),
    .d(underflow_toggle),
    .q(underflow_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      underflows <= '0;
      underflow_taken <= 1'b0;
    end else if (underflow_sync != underflow_taken) begin
      underflows <= underflow_snapshot;
      underflow_taken <= underflow_sync;
    end
  end

endmodule
