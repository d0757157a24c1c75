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

  assign difference = candidate ^ MARKER_PATTERN[FIRST +: BITS];

  // chunk popcounts, then a balanced saturating adder tree, one signal array a level
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [3:0] sums [CHUNKS >> level];

    for (genvar node = 0; node < (CHUNKS >> level); node++) begin : g_node
      if (level == 0) begin : g_chunk
        logic [CHUNK_BITS-1:0] bits;
        assign bits = difference[node*CHUNK_BITS +: CHUNK_BITS];
        assign sums[node] = 4'(bits[0]) + 4'(bits[1]) + 4'(bits[2]) + 4'(bits[3]) + 4'(bits[4]) + 4'(bits[5]);
      end else begin : g_add
        assign sums[node] = saturating_add(g_level[level-1].sums[2*node], g_level[level-1].sums[2*node+1]);
      end
    end
  end

  assign distance = g_level[LEVELS].sums[0];

endmodule
