module scan_shift_lane;
  import isonoe_pkg::*;

  logic clock;
  logic [LANE_SCAN_CHAINS-1:0] scan_in;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;

  // every clock from the tester at once, gates open through scan_mode, resets released
  pcs_lane dut (
    .core_clk(clock),
    .lane_rst_n(1'b1),
    .rx_clk(clock),
    .rx_rst_n(1'b1),
    .tx_clk(clock),
    .tx_rst_n(1'b1),
    .gate_rx_enable(1'b0),
    .gate_tx_enable(1'b0),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift_check #(.CHAINS(LANE_SCAN_CHAINS)) check (
    .clock(clock),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
endmodule
