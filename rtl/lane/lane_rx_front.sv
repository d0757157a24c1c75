module lane_rx_front
  import isonoe_pkg::*;
(
  input  logic clk,
  input  logic [WORD_BITS-1:0] rx_data,
  output logic [WORD_BITS-1:0] incoming,
  output logic [WORD_BITS-1:0] recent,
  output logic [WORD_BITS-1:0] older,
  output logic [WORD_BITS-1:0] oldest
);

  logic [WORD_BITS-1:0] prior;

  // the hunt takes its offset group's slice from {incoming, recent} and compares that window
  // two cycles later, when it sits in {prior, older}; the aligner shifts it one cycle after
  // the compare as {older, oldest}
  always_ff @(posedge clk) begin
    incoming <= rx_data;
    recent <= incoming;
    prior <= recent;
    older <= prior;
    oldest <= older;
  end

endmodule
