module isonoe_pcs
  import isonoe_pkg::*;
(
  // core clock and reset, north edge
  input  logic core_clk,
  input  logic core_rst_n,

  // lane 0 serdes, south edge
  input  logic rx0_clk,
  input  logic rx0_rst_n,
  input  logic [WORD_BITS-1:0] rx0_data,
  input  logic rx0_detect,
  input  logic tx0_clk,
  input  logic tx0_rst_n,
  output logic [WORD_BITS-1:0] tx0_data,
  output logic tx0_quiet,

  // lane 1 serdes, south edge
  input  logic rx1_clk,
  input  logic rx1_rst_n,
  input  logic [WORD_BITS-1:0] rx1_data,
  input  logic rx1_detect,
  input  logic tx1_clk,
  input  logic tx1_rst_n,
  output logic [WORD_BITS-1:0] tx1_data,
  output logic tx1_quiet,

  // lane 2 serdes, south edge
  input  logic rx2_clk,
  input  logic rx2_rst_n,
  input  logic [WORD_BITS-1:0] rx2_data,
  input  logic rx2_detect,
  input  logic tx2_clk,
  input  logic tx2_rst_n,
  output logic [WORD_BITS-1:0] tx2_data,
  output logic tx2_quiet,

  // lane 3 serdes, south edge
  input  logic rx3_clk,
  input  logic rx3_rst_n,
  input  logic [WORD_BITS-1:0] rx3_data,
  input  logic rx3_detect,
  input  logic tx3_clk,
  input  logic tx3_rst_n,
  output logic [WORD_BITS-1:0] tx3_data,
  output logic tx3_quiet,

  // lane 4 serdes, south edge
  input  logic rx4_clk,
  input  logic rx4_rst_n,
  input  logic [WORD_BITS-1:0] rx4_data,
  input  logic rx4_detect,
  input  logic tx4_clk,
  input  logic tx4_rst_n,
  output logic [WORD_BITS-1:0] tx4_data,
  output logic tx4_quiet,

  // lane 5 serdes, south edge
  input  logic rx5_clk,
  input  logic rx5_rst_n,
  input  logic [WORD_BITS-1:0] rx5_data,
  input  logic rx5_detect,
  input  logic tx5_clk,
  input  logic tx5_rst_n,
  output logic [WORD_BITS-1:0] tx5_data,
  output logic tx5_quiet,

  // lane 6 serdes, south edge
  input  logic rx6_clk,
  input  logic rx6_rst_n,
  input  logic [WORD_BITS-1:0] rx6_data,
  input  logic rx6_detect,
  input  logic tx6_clk,
  input  logic tx6_rst_n,
  output logic [WORD_BITS-1:0] tx6_data,
  output logic tx6_quiet,

  // lane 7 serdes, south edge
  input  logic rx7_clk,
  input  logic rx7_rst_n,
  input  logic [WORD_BITS-1:0] rx7_data,
  input  logic rx7_detect,
  input  logic tx7_clk,
  input  logic tx7_rst_n,
  output logic [WORD_BITS-1:0] tx7_data,
  output logic tx7_quiet,

  // receive to the neighbor, north edge
  output logic [LANES*WORD_BITS-1:0] fec_rx_data,
  output logic fec_rx_valid,
  output logic fec_rx_start,
  output logic fec_rx_lpi,

  // transmit from the neighbor, north edge
  input  logic [LANES*WORD_BITS-1:0] fec_tx_data,
  input  logic fec_tx_valid,
  output logic fec_tx_start,
  output logic fec_tx_ready,
  input  logic fec_tx_lpi,

  // register port, west edge
  input  logic mgmt_clk,
  input  logic mgmt_rst_n,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic reg_error,

  // scan, west edge
  input  logic test_mode,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
