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

endmodule
