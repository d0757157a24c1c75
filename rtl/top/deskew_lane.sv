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
  output logic row_ready_one,
  output logic row_ready_two,
  output logic row_stop_now,
  output logic row_stop_next,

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

endmodule
