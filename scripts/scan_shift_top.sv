module scan_shift_top;
  import isonoe_pkg::*;

  logic clock;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // every clock from the tester at once, gates open through test_mode, resets released
  isonoe_pcs dut (
    .core_clk(clock),
    .core_rst_n(1'b1),
    .rx0_clk(clock),
    .rx0_rst_n(1'b1),
    .tx0_clk(clock),
    .tx0_rst_n(1'b1),
    .rx1_clk(clock),
    .rx1_rst_n(1'b1),
    .tx1_clk(clock),
    .tx1_rst_n(1'b1),
    .rx2_clk(clock),
    .rx2_rst_n(1'b1),
    .tx2_clk(clock),
    .tx2_rst_n(1'b1),
    .rx3_clk(clock),
    .rx3_rst_n(1'b1),
    .tx3_clk(clock),
    .tx3_rst_n(1'b1),
    .rx4_clk(clock),
    .rx4_rst_n(1'b1),
    .tx4_clk(clock),
    .tx4_rst_n(1'b1),
    .rx5_clk(clock),
    .rx5_rst_n(1'b1),
    .tx5_clk(clock),
    .tx5_rst_n(1'b1),
    .rx6_clk(clock),
    .rx6_rst_n(1'b1),
    .tx6_clk(clock),
    .tx6_rst_n(1'b1),
    .rx7_clk(clock),
    .rx7_rst_n(1'b1),
    .tx7_clk(clock),
    .tx7_rst_n(1'b1),
    .mgmt_clk(clock),
    .mgmt_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift_check #(.CHAINS(SCAN_CHAINS)) check (
    .clock(clock),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
endmodule
