module lane_rx_front
  import isonoe_pkg::*;
(
  input  logic clk,
  input  logic [WORD_BITS-1:0] rx_data,
  output logic [WORD_BITS-1:0] incoming,
  output logic [WORD_BITS-1:0] recent,
  output logic [WORD_BITS-1:0] prior,
  output logic [WORD_BITS-1:0] oldest
);

  // the hunt compares the window {recent, prior}; the aligner shifts it one cycle later as
  // {prior, oldest}, and incoming lets the hunt select its offset group a cycle early
  always_ff @(posedge clk) begin
    incoming <= rx_data;
    recent <= incoming;
    prior <= recent;
    oldest <= prior;
  end

endmodule
