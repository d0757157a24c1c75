module lane_aligner
  import isonoe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rehunt,

  // window compared by the hunt one cycle earlier
  input  logic [WORD_BITS-1:0] prior,
  input  logic [WORD_BITS-1:0] oldest,
  input  logic [OFFSET_BITS-1:0] offset,
  input  logic found,
  input  logic [2:0] tolerance,
  input  logic [2:0] miss_limit,

  output logic lock_lost,
  output logic slept,

  // receive fifo entry: marker flag and word; a marker carries
  // count_ok, type and count in bits 10:0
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
  logic [WORD_BITS-1:0] aligned;
  logic aligned_found;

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

  // shift by the picked offset
  assign window = {prior, oldest};

  always_ff @(posedge clk) begin
    aligned <= window[{1'b0, offset} +: WORD_BITS];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || rehunt) begin
      aligned_found <= 1'b0;
    end else begin
      aligned_found <= found;
    end
  end

  // marker fields
  lane_pattern_match u_verify (
    .candidate(aligned[WORD_BITS-1 -: PATTERN_BITS]),
    .tolerance(tolerance),
    .match(pattern_match)
  );

  assign type_high_ones = 3'(aligned[31]) + 3'(aligned[30]) + 3'(aligned[29]) + 3'(aligned[28]);
  assign type_low_ones = 3'(aligned[27]) + 3'(aligned[26]) + 3'(aligned[25]) + 3'(aligned[24]);
  assign type_valid = (type_high_ones != 3'd2) && (type_low_ones != 3'd2);
  assign marker_type = marker_type_t'({type_high_ones >= 3'd3, type_low_ones >= 3'd3});
  assign marker_count = aligned[23:16];
  assign count_ok = pattern_match && type_valid && (aligned[23:16] == ~aligned[15:8]);

  // word classification; a word at a required marker position is a marker even when the
  // compare fails, while a failed sleep check at a block boundary is data
  assign active = (mode == MODE_RAPID) || (mode == MODE_DATA);
  assign take_marker = aligned_found || (active && boundary && (expected || pattern_match));
  assign take_data = active && !take_marker;
  assign miss = !aligned_found && active && boundary && expected && !pattern_match;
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
      end else if (aligned_found) begin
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
      entry <= {1'b1, aligned[WORD_BITS-1:11], count_ok, marker_type, marker_count};
    end else begin
      entry <= {1'b0, aligned};
    end
  end

endmodule
