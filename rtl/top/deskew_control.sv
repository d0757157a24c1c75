module deskew_control
  import isonoe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rx_run,

  // lane state from the eight deskew lanes
  input  logic [LANES-1:0] lane_locked,
  input  logic [7:0] reference_newest_count,
  input  logic [7:0] reference_previous_count,
  input  logic [LANES-1:0] lane_newest_refresh,
  input  logic [LANES-1:0] lane_match_newest,
  input  logic [LANES-1:0] lane_match_previous,
  input  logic [LANES-1:0] lane_release_newest,
  input  logic [LANES-1:0] lane_release_previous,
  input  logic [LANES*7-1:0] lane_age_newest,
  input  logic [LANES*7-1:0] lane_age_previous,
  input  logic [LANES*8-1:0] lane_fill,
  input  logic [LANES-1:0] lane_sleep_next_block,
  input  logic [LANES-1:0] lane_row_ready_one,
  input  logic [LANES-1:0] lane_row_ready_two,
  input  logic [LANES-1:0] lane_row_stop_now,
  input  logic [LANES-1:0] lane_row_stop_next,
  input  logic [LANES-1:0] lane_overrun,

  // commands to every deskew lane
  output logic [7:0] candidate_newest,
  output logic [7:0] candidate_previous,
  output logic pair_capture,
  output logic [7:0] pair_count,
  output logic base_advance,
  output logic check_read,
  output logic [6:0] check_word_low,
  output logic [6:0] check_word_high,
  output logic release_load,
  output logic row_read,

  // codeword check
  output logic [3:0] check_rotate,
  output logic check_first,
  output logic check_last,
  input  logic check_done,
  input  logic check_pass,

  // north output
  output logic release_active,

  // wake sequencer
  output logic rx_checking,
  output logic rx_refresh_seen,
  output logic rx_sleep_done,
  output logic rx_skew_error,
  output logic rx_check_failed,
  output logic rx_check_passed,
  output logic rx_rehunt,
  output logic rx_lock_lost,
  output logic [6:0] rx_skew_words
);

  localparam int TRY_AGE_LIMIT = 110;
  localparam int FILL_SETTLE_CYCLES = 3;
  localparam int TRIES_PER_BLOCK = 16;
  localparam int READS_PER_TRY = 17;
  localparam int LAST_CODEWORD_BYTE = 1275;

  typedef enum logic [2:0] {
    SEEK,
    SPREAD,
    EVALUATE,
    CHECK_WAIT,
    CHECK_READ,
    CHECK_RESULT,
    RELEASE,
    DRAIN
  } state_t;

  state_t state;
  logic all_locked;
  logic any_overrun;

  assign all_locked = &lane_locked;
  assign any_overrun = |lane_overrun;

  // candidates are the reference lane's two newest good counts. They are registered here at the
  // middle before going out to every lane column, because lane 0's registers to lane 7's compare
  // missed the period across the whole strip; the compared copies lag by the same cycle.
  logic [7:0] broadcast_newest;
  logic [7:0] broadcast_previous;
  logic [7:0] compared_newest;
  logic [7:0] compared_previous;

  assign candidate_newest = broadcast_newest;
  assign candidate_previous = broadcast_previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_newest <= '0;
      broadcast_previous <= '0;
      compared_newest <= '0;
      compared_previous <= '0;
    end else begin
      broadcast_newest <= reference_newest_count;
      broadcast_previous <= reference_previous_count;
      compared_newest <= broadcast_newest;
      compared_previous <= broadcast_previous;
    end
  end

  // only counts newer than the last one tried may pair
  logic rejected_valid;
  logic [7:0] rejected_count;
  logic [7:0] newest_distance;
  logic [7:0] previous_distance;
  logic newest_eligible;
  logic previous_eligible;

  assign newest_distance = compared_newest - rejected_count;
  assign previous_distance = compared_previous - rejected_count;
  assign newest_eligible = (&lane_match_newest) && (!rejected_valid || (!newest_distance[7] && (newest_distance != 8'd0)));
  assign previous_eligible = (&lane_match_previous) && (!rejected_valid || (!previous_distance[7] && (previous_distance != 8'd0)));

  // ages of the chosen candidate
  logic [7:0] chosen_count;
  logic chosen_releasable;
  logic [LANES*7-1:0] chosen_age;

  always_comb begin
    if (newest_eligible) begin
      chosen_count = compared_newest;
      chosen_releasable = &lane_release_newest;
      chosen_age = lane_age_newest;
    end else begin
      chosen_count = compared_previous;
      chosen_releasable = &lane_release_previous;
      chosen_age = lane_age_previous;
    end
  end

  // the chosen ages are held a cycle before their compare trees, because the match flags
  // that choose them come from every lane column across the strip
  logic [LANES*7-1:0] chosen_age_held;

  always_ff @(posedge clk) begin
    chosen_age_held <= chosen_age;
  end

  // spread of the ages and of the fills, one compare tree a cycle
  logic [6:0] age_high;
  logic [6:0] age_low;
  logic [6:0] skew;
  logic [7:0] fill_high;
  logic [7:0] fill_low;
  logic [6:0] age_high_tree [15];
  logic [6:0] age_low_tree [15];
  logic [7:0] fill_high_tree [15];
  logic [7:0] fill_low_tree [15];

  // leaves 7 to 14, root 0
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      age_high_tree[7+lane] = chosen_age_held[7*lane +: 7];
      age_low_tree[7+lane] = chosen_age_held[7*lane +: 7];
      fill_high_tree[7+lane] = lane_fill[8*lane +: 8];
      fill_low_tree[7+lane] = lane_fill[8*lane +: 8];
    end
    for (int node = 6; node >= 0; node--) begin
      age_high_tree[node] = (age_high_tree[2*node+1] > age_high_tree[2*node+2]) ? age_high_tree[2*node+1] : age_high_tree[2*node+2];
      age_low_tree[node] = (age_low_tree[2*node+1] < age_low_tree[2*node+2]) ? age_low_tree[2*node+1] : age_low_tree[2*node+2];
      fill_high_tree[node] = (fill_high_tree[2*node+1] > fill_high_tree[2*node+2]) ? fill_high_tree[2*node+1] : fill_high_tree[2*node+2];
      fill_low_tree[node] = (fill_low_tree[2*node+1] < fill_low_tree[2*node+2]) ? fill_low_tree[2*node+1] : fill_low_tree[2*node+2];
    end
  end

  always_ff @(posedge clk) begin
    age_high <= age_high_tree[0];
    age_low <= age_low_tree[0];
    fill_high <= fill_high_tree[0];
    fill_low <= fill_low_tree[0];
  end

  assign skew = age_high - age_low;

  // codeword k of the block starts at byte 85k of the block
  logic [10:0] codeword_byte;
  logic [6:0] first_word;
  logic [6:0] needed_words;
  logic [10:0] rounded_end;
  logic codeword_complete;
  logic codeword_fresh;
  logic last_codeword;

  assign first_word = codeword_byte[10:4];
  assign rounded_end = codeword_byte + 11'd100;
  assign needed_words = rounded_end[10:4];
  assign codeword_complete = fill_low >= {1'b0, needed_words};
  assign codeword_fresh = {1'b0, fill_high} <= {2'b00, first_word} + 9'(TRY_AGE_LIMIT);
  assign last_codeword = codeword_byte == 11'(LAST_CODEWORD_BYTE);

  // read sequence of one try
  logic [10:0] read_position;
  logic [10:0] read_position_next;
  logic [10:0] codeword_low_byte;
  logic [4:0] read_count;
  logic [3:0] failures;
  logic [2:0] settle;
  logic release_guard;

  assign read_position_next = read_position + 11'd8;
  assign codeword_low_byte = codeword_byte + 11'd8;

  // next read row, allowing for the read already issued
  logic row_in_flight;
  logic rows_ready;
  logic rows_stop;

  assign row_in_flight = row_read;
  assign rows_ready = row_in_flight ? &lane_row_ready_two : &lane_row_ready_one;
  assign rows_stop = row_in_flight ? |lane_row_stop_next : |lane_row_stop_now;

  // first released beat leaves north_rx two cycles after its read
  logic row_read_delayed;

  always_ff @(posedge clk) begin
    if (!rst_n || !rx_run) begin
      row_read_delayed <= 1'b0;
      rx_refresh_seen <= 1'b0;
    end else begin
      row_read_delayed <= row_read;
      rx_refresh_seen <= &lane_newest_refresh;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !rx_run) begin
      state <= SEEK;
      rejected_valid <= 1'b0;
      rejected_count <= '0;
      pair_capture <= 1'b0;
      pair_count <= '0;
      base_advance <= 1'b0;
      check_read <= 1'b0;
      check_word_low <= '0;
      check_word_high <= '0;
      check_rotate <= '0;
      check_first <= 1'b0;
      check_last <= 1'b0;
      release_load <= 1'b0;
      row_read <= 1'b0;
      release_active <= 1'b0;
      rx_checking <= 1'b0;
      rx_sleep_done <= 1'b0;
      rx_skew_error <= 1'b0;
      rx_check_failed <= 1'b0;
      rx_check_passed <= 1'b0;
      rx_rehunt <= 1'b0;
      rx_lock_lost <= 1'b0;
      codeword_byte <= '0;
      read_position <= '0;
      read_count <= '0;
      failures <= '0;
      settle <= '0;
      release_guard <= 1'b0;
      if (!rst_n) begin
        rx_skew_words <= '0;
      end
    end else begin
      pair_capture <= 1'b0;
      base_advance <= 1'b0;
      check_read <= 1'b0;
      check_first <= 1'b0;
      check_last <= 1'b0;
      release_load <= 1'b0;
      rx_sleep_done <= 1'b0;
      rx_skew_error <= 1'b0;
      rx_check_failed <= 1'b0;
      rx_check_passed <= 1'b0;
      rx_rehunt <= 1'b0;
      rx_lock_lost <= 1'b0;
      if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end
      if (row_read_delayed) begin
        rx_checking <= 1'b0;
      end

      case (state)
        SEEK: begin
          rx_checking <= 1'b0;
          if (all_locked && (newest_eligible || previous_eligible)) begin
            pair_count <= chosen_count;
            if (chosen_releasable) begin
              state <= SPREAD;
            end else begin
              rejected_valid <= 1'b1;
              rejected_count <= chosen_count;
            end
          end
        end

        SPREAD: begin
          state <= EVALUATE;
        end

        EVALUATE: begin
          if (!all_locked) begin
            state <= SEEK;
          end else begin
            rx_skew_words <= skew;
            rejected_valid <= 1'b1;
            rejected_count <= pair_count;
            if (skew > 7'(SKEW_LIMIT_WORDS)) begin
              rx_skew_error <= 1'b1;
              state <= SEEK;
            end else begin
              pair_capture <= 1'b1;
              rx_checking <= 1'b1;
              codeword_byte <= '0;
              failures <= '0;
              settle <= 3'(FILL_SETTLE_CYCLES);
              state <= CHECK_WAIT;
            end
          end
        end

        CHECK_WAIT: begin
          if (!all_locked) begin
            state <= SEEK;
          end else if (settle == 3'd0 && codeword_complete) begin
            if (codeword_fresh) begin
              check_read <= 1'b1;
              check_first <= 1'b1;
              check_word_high <= codeword_byte[10:4];
              check_word_low <= codeword_low_byte[10:4];
              check_rotate <= codeword_byte[3:0];
              read_position <= codeword_byte + 11'd5;
              read_count <= 5'd1;
              state <= CHECK_READ;
            end else if (!last_codeword) begin
              codeword_byte <= codeword_byte + 11'd85;
            end else if (|lane_sleep_next_block) begin
              rx_sleep_done <= 1'b1;
              state <= SEEK;
            end else begin
              codeword_byte <= '0;
              base_advance <= 1'b1;
              settle <= 3'(FILL_SETTLE_CYCLES);
            end
          end
        end

        CHECK_READ: begin
          if (read_count == 5'(READS_PER_TRY)) begin
            state <= CHECK_RESULT;
          end else begin
            check_read <= 1'b1;
            check_last <= read_count == 5'(READS_PER_TRY - 1);
            check_word_high <= read_position[10:4];
            check_word_low <= read_position_next[10:4];
            check_rotate <= read_position[3:0];
            read_position <= read_position + 11'd5;
            read_count <= read_count + 5'd1;
          end
        end

        CHECK_RESULT: begin
          if (!all_locked) begin
            state <= SEEK;
          end else if (check_done && check_pass) begin
            rx_check_passed <= 1'b1;
            release_load <= 1'b1;
            release_active <= 1'b1;
            release_guard <= 1'b1;
            state <= RELEASE;
          end else if (check_done) begin
            rx_check_failed <= 1'b1;
            failures <= failures + 4'd1;
            if (failures == 4'(TRIES_PER_BLOCK - 1)) begin
              rx_rehunt <= 1'b1;
              state <= SEEK;
            end else if (!last_codeword) begin
              codeword_byte <= codeword_byte + 11'd85;
              state <= CHECK_WAIT;
            end else if (|lane_sleep_next_block) begin
              rx_sleep_done <= 1'b1;
              state <= SEEK;
            end else begin
              codeword_byte <= '0;
              base_advance <= 1'b1;
              settle <= 3'(FILL_SETTLE_CYCLES);
              state <= CHECK_WAIT;
            end
          end
        end

        RELEASE: begin
          release_guard <= 1'b0;
          if (!all_locked || (any_overrun && !release_guard)) begin
            rx_lock_lost <= 1'b1;
            release_active <= 1'b0;
            state <= SEEK;
          end else if (!release_guard && rows_stop) begin
            rx_sleep_done <= 1'b1;
            state <= DRAIN;
          end else if (!release_guard) begin
            row_read <= rows_ready;
          end
        end

        DRAIN: begin
          release_active <= 1'b0;
          state <= SEEK;
        end

        default: begin
          state <= SEEK;
        end
      endcase

      // a stop, a lost lock or an overrun ends reads at once
      if (state != RELEASE || !all_locked || any_overrun || rows_stop || release_guard) begin
        row_read <= 1'b0;
      end
    end
  end

endmodule
