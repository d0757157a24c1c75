module lane_pattern_match
  import isonoe_pkg::*;
(
  input  logic [PATTERN_BITS-1:0] candidate,
  input  logic [2:0] tolerance,
  output logic match
);

  localparam int CHUNK_BITS = 6;
  localparam int CHUNKS = PATTERN_BITS / CHUNK_BITS;
  localparam int LEVELS = $clog2(CHUNKS);

  // counts saturate at 8 because only counts up to the largest tolerance matter
  function automatic logic [3:0] saturating_add(input logic [3:0] left, input logic [3:0] right);
    logic [4:0] sum;
    sum = left + right;
    saturating_add = (sum > 5'd8) ? 4'd8 : sum[3:0];
  endfunction

  logic [PATTERN_BITS-1:0] difference;
  logic [3:0] tree [LEVELS+1][CHUNKS];

  assign difference = candidate ^ MARKER_PATTERN;

  // chunk popcounts
  for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_chunk
    logic [CHUNK_BITS-1:0] bits;
    assign bits = difference[chunk*CHUNK_BITS +: CHUNK_BITS];
    assign tree[0][chunk] = 4'(bits[0]) + 4'(bits[1]) + 4'(bits[2]) + 4'(bits[3]) + 4'(bits[4]) + 4'(bits[5]);
  end

  // balanced saturating adder tree
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int NODES = CHUNKS >> level;
    for (genvar node = 0; node < NODES; node++) begin : g_node
      assign tree[level][node] = saturating_add(tree[level-1][2*node], tree[level-1][2*node+1]);
    end
  end

  assign match = tree[LEVELS][0] <= {1'b0, tolerance};

endmodule
