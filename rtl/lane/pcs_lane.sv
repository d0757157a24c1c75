module pcs_lane
  import isonoe_pkg::*;
(
  // core clock from this lane's regional gate, and the core reset synchronized at the top
  input  logic core_clk,
  input  logic lane_rst_n,

  // receive serdes
  input  logic rx_clk,
  input  logic rx_rst_n,
  input  logic [WORD_BITS-1:0] rx_data,

  // transmit serdes
  input  logic tx_clk,
  input  logic tx_rst_n,
  output logic [WORD_BITS-1:0] tx_data,
  output logic tx_quiet,

  // root gate enables from the wake sequencer
  input  logic gate_rx_enable,
  input  logic gate_tx_enable,

  // receive words to deskew
  output logic [WORD_BITS-1:0] lane_rx_data,
  output logic lane_rx_valid,
  output logic lane_rx_marker,
  output logic [1:0] lane_rx_type,
  output logic [7:0] lane_rx_count,
  output logic lane_rx_count_ok,
  output logic lane_rx_locked,
  input  logic lane_rehunt,

  // transmit words from distribution
  input  logic [WORD_BITS-1:0] lane_tx_data,
  input  logic lane_tx_valid,
  output logic lane_tx_ready,
  output logic lane_tx_start,
  input  logic lane_tx_lpi,
  input  logic lane_tx_refresh,
  output logic lane_tx_quiet,

  // reset hold flags of the rx and tx domains, for the wake sequencer
  output logic lane_rx_reset,
  output logic lane_tx_reset,

  // configuration bus
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [7:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  // scan
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

endmodule
