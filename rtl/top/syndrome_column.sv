module syndrome_column #(
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic rst_n,

  // this lane's buffer word, low half from the even SRAM and high half from the odd one
  input  logic [127:0] read_data,
  input  logic check_read,
  input  logic [3:0] check_rotate,
  input  logic check_first,
  input  logic check_last,

  // partial syndromes of this lane's share
  output logic [9:0] partial_s0,
  output logic [9:0] partial_s1,
  output logic partial_valid
);

  // read step, aligned with the SRAM output
  logic read_valid;
  logic read_first;
  logic read_last;
  logic [3:0] read_rotate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
    end else begin
      read_valid <= check_read;
      read_first <= check_first;
      read_last <= check_last;
    end
  end

  always_ff @(posedge clk) begin
    read_rotate <= check_rotate;
  end

  // five bytes at the byte rotation, widest shift first
  logic [95:0] rotate_eight;
  logic [63:0] rotate_four;
  logic [47:0] rotate_two;
  logic [39:0] rotate_one;

  assign rotate_eight = read_rotate[3] ? {read_data[31:0], read_data[127:64]} : read_data[95:0];
  assign rotate_four = read_rotate[2] ? rotate_eight[95:32] : rotate_eight[63:0];
  assign rotate_two = read_rotate[1] ? rotate_four[63:16] : rotate_four[47:0];
  assign rotate_one = read_rotate[0] ? rotate_two[47:8] : rotate_two[39:0];

  // four symbols per cycle
  logic [39:0] group;
  logic group_valid;
  logic group_first;
  logic group_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_first <= 1'b0;
      group_last <= 1'b0;
    end else begin
      group_valid <= read_valid;
      group_first <= read_first;
      group_last <= read_last;
    end
  end

  always_ff @(posedge clk) begin
    group <= rotate_one;
  end

  // horner step over four symbols, alpha^8 apart
  logic [9:0] accumulator_s0;
  logic [9:0] accumulator_s1;
  logic [9:0] carried_s1;
  logic [9:0] feedback_s1;
  logic [9:0] symbol_0_term;
  logic [9:0] symbol_1_term;
  logic [9:0] symbol_2_term;
  logic [9:0] next_s0;
  logic [9:0] next_s1;

  assign carried_s1 = group_first ? 10'd0 : accumulator_s1;

  gf_alpha_power #(.POWER(32)) u_feedback (.value(carried_s1), .product(feedback_s1));
  gf_alpha_power #(.POWER(24)) u_symbol_0 (.value(group[9:0]), .product(symbol_0_term));
  gf_alpha_power #(.POWER(16)) u_symbol_1 (.value(group[19:10]), .product(symbol_1_term));
  gf_alpha_power #(.POWER(8)) u_symbol_2 (.value(group[29:20]), .product(symbol_2_term));

  assign next_s1 = feedback_s1 ^ symbol_0_term ^ symbol_1_term ^ symbol_2_term ^ group[39:30];
  assign next_s0 = (group_first ? 10'd0 : accumulator_s0) ^ group[9:0] ^ group[19:10] ^ group[29:20] ^ group[39:30];

  // the accumulators are read in the cycle after the last group, so they need no hold
  always_ff @(posedge clk) begin
    accumulator_s0 <= next_s0;
    accumulator_s1 <= next_s1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= group_valid && group_last;
    end
  end

  assign partial_s0 = accumulator_s0;

  // lane weight alpha^(7-LANE)
  gf_alpha_power #(.POWER(7 - LANE)) u_lane_weight (.value(accumulator_s1), .product(partial_s1));

endmodule
