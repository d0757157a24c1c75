module north_rx
  import isonoe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rx_run,

  // buffer rows from the deskew lanes
  input  logic [LANES*WORD_BITS-1:0] read_data,
  input  logic row_read,
  input  logic release_active,

  // north edge
  output logic [LANES*WORD_BITS-1:0] fec_rx_data,
  output logic fec_rx_valid,
  output logic fec_rx_start,
  output logic fec_rx_lpi,

  // wake sequencer
  output logic rx_released
);

endmodule
