module codeword_check
  import isonoe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // buffer reads of every lane and the read step from deskew control
  input  logic [LANES*WORD_BITS-1:0] read_data,
  input  logic check_read,
  input  logic [3:0] check_rotate,
  input  logic check_first,
  input  logic check_last,

  // result of one codeword
  output logic check_done,
  output logic check_pass
);

endmodule
