module deskew_lane
  import isonoe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rx_run,

  // receive words from the lane partition
  input  logic [WORD_BITS-1:0] lane_rx_data,
  input  logic lane_rx_valid,
  input  logic lane_rx_marker,
  input  logic [1:0] lane_rx_type,
  input  logic [7:0] lane_rx_count,
  input  logic lane_rx_count_ok,
  input  logic lane_rx_locked,

  // marker history and buffer state to deskew control
  output logic locked,
  output logic [7:0] newest_count,
  output logic [7:0] previous_count,
  output logic newest_refresh,
  output logic match_newest,
  output logic match_previous,
  output logic release_newest,
  output logic release_previous,
  output logic [6:0] age_newest,
  output logic [6:0] age_previous,
  output logic [7:0] fill,
  output logic sleep_next_block,
  output logic sleep_marker,
  output logic rapid_marker,
  output logic row_ready_one,
  output logic row_ready_two,
  output logic row_stop_now,
  output logic row_stop_next,
  output logic overrun,

  // commands from deskew control, common to every lane
  input  logic [7:0] candidate_newest,
  input  logic [7:0] candidate_previous,
  input  logic pair_capture,
  input  logic [7:0] pair_count,
  input  logic base_advance,
  input  logic check_read,
  input  logic [6:0] check_word_low,
  input  logic [6:0] check_word_high,
  input  logic release_load,
  input  logic row_read,

  // buffer read data, one cycle after check_read or row_read
  output logic [WORD_BITS-1:0] read_data
);

  // local copy of rx_run: it comes from the middle of the die, and each lane column takes it
  // one cycle late rather than across the strip in the cycle it changes
  logic run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else begin
      run <= rx_run;
    end
  end

  // lock flag and history clear
  logic lock_falling;
  logic history_clear;

  assign lock_falling = locked && !lane_rx_locked;
  assign history_clear = !run || lock_falling;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
    end else begin
      locked <= run && lane_rx_locked;
    end
  end

  // write pointer, one bit wider than the buffer address
  logic [7:0] write_pointer;
  logic write_word;
  logic good_marker;

  assign write_word = run && lane_rx_valid;
  assign good_marker = run && lane_rx_marker && lane_rx_count_ok;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      write_pointer <= '0;
    end else if (write_word) begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  // marker history, newest and previous good markers
  logic newest_valid;
  logic [1:0] newest_type;
  logic [7:0] newest_address;
  logic newest_stale;
  logic previous_valid;
  logic [1:0] previous_type;
  logic [7:0] previous_address;
  logic previous_stale;
  logic [7:0] newest_age;
  logic [7:0] previous_age;

  assign newest_age = write_pointer - newest_address;
  assign previous_age = write_pointer - previous_address;

  // an entry 128 words old has been overwritten, so it is never paired again
  always_ff @(posedge clk) begin
    if (!rst_n || history_clear) begin
      newest_valid <= 1'b0;
      newest_stale <= 1'b0;
      previous_valid <= 1'b0;
      previous_stale <= 1'b0;
    end else if (good_marker) begin
      newest_valid <= 1'b1;
      newest_stale <= 1'b0;
      previous_valid <= newest_valid;
      previous_stale <= newest_stale || newest_age[7];
    end else begin
      newest_stale <= newest_stale || newest_age[7];
      previous_stale <= previous_stale || previous_age[7];
    end
  end

  always_ff @(posedge clk) begin
    if (good_marker) begin
      newest_count <= lane_rx_count;
      newest_type <= lane_rx_type;
      newest_address <= write_pointer;
      previous_count <= newest_count;
      previous_type <= newest_type;
      previous_address <= newest_address;
    end
  end

  assign newest_refresh = newest_valid && (newest_type == MARKER_REFRESH);

  // candidate compare against the reference lane's two counts
  logic newest_live;
  logic previous_live;
  logic newest_releasable;
  logic previous_releasable;
  logic newest_is_candidate_newest;
  logic previous_is_candidate_newest;
  logic newest_is_candidate_previous;
  logic previous_is_candidate_previous;

  assign newest_live = newest_valid && !newest_stale && !newest_age[7];
  assign previous_live = previous_valid && !previous_stale && !previous_age[7];
  assign newest_releasable = (newest_type == MARKER_WAKE) || (newest_type == MARKER_NORMAL);
  assign previous_releasable = (previous_type == MARKER_WAKE) || (previous_type == MARKER_NORMAL);
  assign newest_is_candidate_newest = newest_live && (newest_count == candidate_newest);
  assign previous_is_candidate_newest = previous_live && (previous_count == candidate_newest);
  assign newest_is_candidate_previous = newest_live && (newest_count == candidate_previous);
  assign previous_is_candidate_previous = previous_live && (previous_count == candidate_previous);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_newest <= 1'b0;
      match_previous <= 1'b0;
      release_newest <= 1'b0;
      release_previous <= 1'b0;
      age_newest <= '0;
      age_previous <= '0;
    end else begin
      match_newest <= newest_is_candidate_newest || previous_is_candidate_newest;
      match_previous <= newest_is_candidate_previous || previous_is_candidate_previous;
      if (newest_is_candidate_newest) begin
        release_newest <= newest_releasable;
        age_newest <= newest_age[6:0];
      end else begin
        release_newest <= previous_releasable;
        age_newest <= previous_age[6:0];
      end
      if (newest_is_candidate_previous) begin
        release_previous <= newest_releasable;
        age_previous <= newest_age[6:0];
      end else begin
        release_previous <= previous_releasable;
        age_previous <= previous_age[6:0];
      end
    end
  end

  // block base of the codeword under check
  logic [7:0] base;
  logic [7:0] next_block;

  assign next_block = base + 8'd85;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      base <= '0;
    end else if (pair_capture) begin
      if (newest_valid && (newest_count == pair_count)) begin
        base <= newest_address;
      end else begin
        base <= previous_address;
      end
    end else if (base_advance) begin
      base <= next_block;
    end
  end

  // sleep marker position
  logic sleep_valid;
  logic [7:0] sleep_address;

  always_ff @(posedge clk) begin
    if (!rst_n || history_clear || pair_capture) begin
      sleep_valid <= 1'b0;
    end else if (good_marker && (lane_rx_type == MARKER_SLEEP)) begin
      sleep_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (good_marker && (lane_rx_type == MARKER_SLEEP)) begin
      sleep_address <= write_pointer;
    end
  end

  // SLEEP, WAKE and REFRESH markers for the wake sequencer's fast hunt
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sleep_marker <= 1'b0;
      rapid_marker <= 1'b0;
    end else begin
      sleep_marker <= good_marker && (lane_rx_type == MARKER_SLEEP);
      rapid_marker <= good_marker && (lane_rx_type inside {MARKER_WAKE, MARKER_REFRESH});
    end
  end

  // read pointer for release
  logic [7:0] read_pointer;
  logic [7:0] read_pointer_next;
  logic [7:0] write_pointer_next;
  logic [7:0] unread_next;

  always_comb begin
    read_pointer_next = read_pointer;
    if (release_load) begin
      read_pointer_next = next_block;
    end else if (row_read) begin
      read_pointer_next = read_pointer + 8'd1;
    end
  end

  assign write_pointer_next = write_word ? write_pointer + 8'd1 : write_pointer;
  assign unread_next = write_pointer_next - read_pointer_next;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer_next;
    end
  end

  // A lane that holds 127 unread words during a release is about to write over the oldest of them,
  // so the release stops. The flag is armed by the release load and means nothing outside a release.
  always_ff @(posedge clk) begin
    if (!rst_n || !run || release_load) begin
      overrun <= 1'b0;
    end else if (unread_next == 8'd127) begin
      overrun <= 1'b1;
    end
  end

  // buffer state, registered with this cycle's write and read applied
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      sleep_next_block <= 1'b0;
      row_ready_one <= 1'b0;
      row_ready_two <= 1'b0;
      row_stop_now <= 1'b0;
      row_stop_next <= 1'b0;
    end else begin
      fill <= write_pointer - base;
      sleep_next_block <= sleep_valid && (sleep_address == next_block);
      row_ready_one <= !unread_next[7] && (unread_next != 8'd0);
      row_ready_two <= !unread_next[7] && (unread_next[6:1] != 6'd0);
      row_stop_now <= sleep_valid && (sleep_address == read_pointer_next);
      row_stop_next <= sleep_valid && (sleep_address == read_pointer_next + 8'd1);
    end
  end

  // two 128x64 SRAMs side by side; the check may read them at different words
  logic read_enable;
  logic [6:0] read_address_low;
  logic [6:0] read_address_high;
  logic [6:0] check_address_low;
  logic [6:0] check_address_high;

  assign read_enable = check_read || row_read;
  assign check_address_low = base[6:0] + check_word_low;
  assign check_address_high = base[6:0] + check_word_high;
  assign read_address_low = row_read ? read_pointer[6:0] : check_address_low;
  assign read_address_high = row_read ? read_pointer[6:0] : check_address_high;

  sram_2p_128x64 u_sram_low (
    .clk(clk),
    .write_enable(write_word),
    .write_addr(write_pointer[6:0]),
    .write_data(lane_rx_data[63:0]),
    .read_enable(read_enable),
    .read_addr(read_address_low),
    .read_data(read_data[63:0])
  );

  sram_2p_128x64 u_sram_high (
    .clk(clk),
    .write_enable(write_word),
    .write_addr(write_pointer[6:0]),
    .write_data(lane_rx_data[127:64]),
    .read_enable(read_enable),
    .read_addr(read_address_high),
    .read_data(read_data[127:64])
  );

endmodule
