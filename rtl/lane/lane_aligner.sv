module lane_aligner
  import isonoe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rehunt,

  // window compared by the hunt one cycle earlier
  input  logic [WORD_BITS-1:0] older,
  input  logic [WORD_BITS-1:0] oldest,
  input  logic [OFFSET_BITS-1:0] offset,
  input  logic found,
  input  logic [2:0] tolerance,
  input  logic [2:0] miss_limit,

  output logic lock_lost,
  output logic slept,

  // receive fifo entry: marker flag and word; a marker carries its
  // lock offset, count_ok, type and count in bits 17:0
  output logic entry_write,
  output logic [WORD_BITS:0] entry
);

  typedef enum logic [1:0] {
    MODE_OFF,
    MODE_RAPID,
    MODE_DATA,
    MODE_SLEPT
  } mode_t;

  logic [2*WORD_BITS-1:0] window;
  logic [WORD_BITS+7:0] coarse;
  logic coarse_found;
  logic [WORD_BITS-1:0] aligned;
  logic aligned_found;
  logic [WORD_BITS-1:0] word;
  logic word_found;
  logic [3:0] quarter [4];
  logic [3:0] low_half;
  logic [3:0] high_half;
  logic [3:0] word_distance;

  logic pattern_match;
  logic [2:0] type_high_ones;
  logic [2:0] type_low_ones;
  logic type_valid;
  marker_type_t marker_type;
  logic [7:0] marker_count;
  logic count_ok;

  mode_t mode;
  logic [6:0] block_word;
  logic [7:0] block;
  logic boundary;
  logic expected;
  logic [2:0] misses;
  logic [2:0] miss_next;
  logic miss_stop;

  logic active;
  logic take_marker;
  logic take_data;
  logic miss;
  logic block_end;

  // shift by the picked offset, in steps of 8 bits and then of single bits; the offset does
  // not change between the two steps, because it changes only when the hunt is not locked
  assign window = {older, oldest};

  always_ff @(posedge clk) begin
    coarse <= window[{1'b0, offset[6:3], 3'b000} +: WORD_BITS + 8];
    aligned <= coarse[{5'b00000, offset[2:0]} +: WORD_BITS];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || rehunt) begin
      coarse_found <= 1'b0;
      aligned_found <= 1'b0;
    end else begin
      coarse_found <= found;
      aligned_found <= coarse_found;
    end
  end

  // the pattern quarters' distances get a cycle of their own ahead of the classification
  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic [3:0] distance;
    lane_pattern_distance #(
      .FIRST(q * PATTERN_BITS / 4),
      .BITS(PATTERN_BITS / 4)
    ) u_verify (
      .candidate(aligned[WORD_BITS - PATTERN_BITS + q*PATTERN_BITS/4 +: PATTERN_BITS/4]),
      .distance(distance)
    );
    always_ff @(posedge clk) begin
      quarter[q] <= distance;
    end
  end

  always_ff @(posedge clk) begin
    word <= aligned;
  end

  function automatic logic [3:0] saturating_add(input logic [3:0] left, input logic [3:0] right);
    logic [4:0] sum;
    sum = left + right;
    saturating_add = (sum > 5'd8) ? 4'd8 : sum[3:0];
  endfunction

  assign low_half = saturating_add(quarter[0], quarter[1]);
  assign high_half = saturating_add(quarter[2], quarter[3]);
  assign word_distance = saturating_add(low_half, high_half);

  always_ff @(posedge clk) begin
    if (!rst_n || rehunt) begin
      word_found <= 1'b0;
    end else begin
      word_found <= aligned_found;
    end
  end

  // marker fields
  assign pattern_match = word_distance <= {1'b0, tolerance};

  assign type_high_ones = 3'(word[31]) + 3'(word[30]) + 3'(word[29]) + 3'(word[28]);
  assign type_low_ones = 3'(word[27]) + 3'(word[26]) + 3'(word[25]) + 3'(word[24]);
  assign type_valid = (type_high_ones != 3'd2) && (type_low_ones != 3'd2);
  assign marker_type = marker_type_t'({type_high_ones >= 3'd3, type_low_ones >= 3'd3});
  assign marker_count = word[23:16];
  assign count_ok = pattern_match && type_valid && (word[23:16] == ~word[15:8]);

  // word classification; a word at a required marker position is a marker even when the
  // compare fails, while a failed sleep check at a block boundary is data
  assign active = (mode == MODE_RAPID) || (mode == MODE_DATA);
  assign take_marker = word_found || (active && boundary && (expected || pattern_match));
  assign take_data = active && !take_marker;
  assign miss = !word_found && active && boundary && expected && !pattern_match;
  assign block_end = take_data && (block_word == 7'(BLOCK_WORDS - 1));
  assign miss_next = misses + 1'b1;
  assign miss_stop = miss && (miss_next >= miss_limit);

  always_ff @(posedge clk) begin
    if (!rst_n || rehunt || miss_stop) begin
      mode <= MODE_OFF;
      block_word <= '0;
      block <= '0;
      boundary <= 1'b0;
      expected <= 1'b0;
      misses <= '0;
    end else if (take_marker) begin
      block_word <= '0;
      block <= '0;
      boundary <= 1'b0;
      misses <= miss ? miss_next : 3'd0;
      if (pattern_match && type_valid) begin
        case (marker_type)
          MARKER_NORMAL: mode <= MODE_DATA;
          MARKER_SLEEP: mode <= MODE_SLEPT;
          default: mode <= MODE_RAPID;
        endcase
      end else if (word_found) begin
        mode <= MODE_RAPID;
      end
    end else if (take_data) begin
      boundary <= block_end;
      if (block_end) begin
        block_word <= '0;
        block <= block + 1'b1;
        expected <= (mode == MODE_RAPID) || (block == 8'(BLOCKS_PER_NORMAL - 1));
      end else if (boundary) begin
        block_word <= 7'd1;
      end else begin
        block_word <= block_word + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || rehunt) begin
      lock_lost <= 1'b0;
      slept <= 1'b0;
      entry_write <= 1'b0;
    end else begin
      lock_lost <= miss_stop;
      slept <= take_marker && pattern_match && type_valid && (marker_type == MARKER_SLEEP);
      entry_write <= (take_marker || take_data) && !miss_stop;
    end
  end

  always_ff @(posedge clk) begin
    if (take_marker) begin
      entry <= {1'b1, word[WORD_BITS-1:11+OFFSET_BITS], offset, count_ok, marker_type, marker_count};
    end else begin
      entry <= {1'b0, word};
    end
  end

endmodule
