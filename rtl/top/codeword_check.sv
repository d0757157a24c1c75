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

  // one column per lane, placed with that lane's SRAMs
  logic [LANES*10-1:0] partial_s0;
  logic [LANES*10-1:0] partial_s1;
  logic [LANES-1:0] partial_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_column
    syndrome_column #(.LANE(lane)) u_column (
      .clk(clk),
      .rst_n(rst_n),
      .read_data(read_data[lane*WORD_BITS +: WORD_BITS]),
      .check_read(check_read),
      .check_rotate(check_rotate),
      .check_first(check_first),
      .check_last(check_last),
      .partial_s0(partial_s0[lane*10 +: 10]),
      .partial_s1(partial_s1[lane*10 +: 10]),
      .partial_valid(partial_valid[lane])
    );
  end

  // combine at the middle
  logic [9:0] syndrome_s0;
  logic [9:0] syndrome_s1;

  always_comb begin
    syndrome_s0 = '0;
    syndrome_s1 = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      syndrome_s0 = syndrome_s0 ^ partial_s0[lane*10 +: 10];
      syndrome_s1 = syndrome_s1 ^ partial_s1[lane*10 +: 10];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_done <= 1'b0;
      check_pass <= 1'b0;
    end else begin
      check_done <= &partial_valid;
      check_pass <= (&partial_valid) && (syndrome_s0 == '0) && (syndrome_s1 == '0);
    end
  end

endmodule
