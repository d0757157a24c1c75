module lane_pattern_distance
  import isonoe_pkg::*;
#(
  parameter int FIRST = 0,
  parameter int BITS = PATTERN_BITS
) (
  input  logic [BITS-1:0] candidate,
  output logic [3:0] distance
);

  localparam int CHUNK_BITS = 6;
  localparam int CHUNKS = BITS / CHUNK_BITS;
  localparam int LEVELS = $clog2(CHUNKS);

  // distances saturate at 8 because only distances up to the largest tolerance matter
  function automatic logic [3:0] saturating_add(input logic [3:0] left, input logic [3:0] right);
    logic [4:0] sum;
    sum = left + right;
    saturating_add = (sum > 5'd8) ? 4'd8 : sum[3:0];
  endfunction

  logic [BITS-1:0] difference;
  logic [3:0] tree [LEVELS+1][CHUNKS];

  assign difference = candidate ^ MARKER_PATTERN[FIRST +: BITS];

  // chunk popcounts
  for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_chunk
    logic [CHUNK_BITS-1:0] bits;
    assign bits = difference[chunk*CHUNK_BITS +: CHUNK_BITS];
    assign tree[0][chunk] = 4'(bits[0]) + 4'(bits[1]) + 4'(bits[2]) + 4'(bits[3]) + 4'(bits[4]) + 4'(bits[5]);
  end

  // balanced saturating adder tree
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    for (genvar node = 0; node < (CHUNKS >> level); node++) begin : g_node
      assign tree[level][node] = saturating_add(tree[level-1][2*node], tree[level-1][2*node+1]);
    end
  end

  assign distance = tree[LEVELS][0];

endmodule
