module pcs_lane
  import isonoe_pkg::*;
(
  // core clock from this lane's regional gate, and the core reset synchronized at the top
  input  logic core_clk,
  input  logic lane_rst_n,

  // receive serdes
  input  logic rx_clk,
  input  logic rx_rst_n,
  input  logic [WORD_BITS-1:0] rx_data,

  // transmit serdes
  input  logic tx_clk,
  input  logic tx_rst_n,
  output logic [WORD_BITS-1:0] tx_data,
  output logic tx_quiet,

  // root gate enables from the wake sequencer
  input  logic gate_rx_enable,
  input  logic gate_tx_enable,

  // receive words to deskew
  output logic [WORD_BITS-1:0] lane_rx_data,
  output logic lane_rx_valid,
  output logic lane_rx_marker,
  output logic [1:0] lane_rx_type,
  output logic [7:0] lane_rx_count,
  output logic lane_rx_count_ok,
  output logic lane_rx_locked,
  input  logic lane_rehunt,
  input  logic lane_fast_hunt,

  // transmit words from distribution
  input  logic [WORD_BITS-1:0] lane_tx_data,
  input  logic lane_tx_valid,
  output logic lane_tx_ready,
  output logic lane_tx_start,
  output logic lane_tx_own,
  input  logic lane_tx_lpi,
  input  logic lane_tx_refresh,
  output logic lane_tx_quiet,

  // reset hold flags of the rx and tx domains, for the wake sequencer
  output logic lane_rx_reset,
  output logic lane_tx_reset,

  // configuration bus
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [7:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  // scan
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

  logic core_rst_n;
  logic rx_reset_n;
  logic rx_gated_clk;
  logic rx_clock_toggle;
  logic tx_reset_n;
  logic tx_gated_clk;

  logic rx_idle;
  logic core_rx_idle;
  logic tx_idle;
  logic core_tx_idle;
  logic core_rx_hold;
  logic core_tx_hold;

  logic [WORD_BITS-1:0] incoming;
  logic [WORD_BITS-1:0] recent;
  logic [WORD_BITS-1:0] older;
  logic [WORD_BITS-1:0] oldest;
  logic rehunt_core;
  logic rehunt_rx;
  logic fast_hunt_core;
  logic fast_hunt_rx;
  logic [2:0] tolerance;
  logic [2:0] miss_limit;
  logic [2:0] control_tolerance;
  logic [2:0] control_miss_limit;
  logic control_toggle;
  logic [OFFSET_BITS-1:0] offset;
  logic found;
  logic locked;
  logic slow_pass;
  logic lock_lost;
  logic slept;
  logic entry_write;
  logic [WORD_BITS:0] entry;

  logic rx_fifo_empty;
  logic rx_fifo_read;
  logic [WORD_BITS:0] rx_fifo_entry;
  logic [$clog2(RX_FIFO_DEPTH):0] rx_fifo_used;
  logic [$clog2(RX_FIFO_DEPTH):0] rx_fifo_level;

  logic status_slow_pass;
  logic [OFFSET_BITS-1:0] status_offset;
  logic [1:0] status_type;
  logic [7:0] status_count;
  logic [15:0] markers_delivered;
  logic [15:0] lock_losses;

  logic tx_fifo_write;
  logic [WORD_BITS:0] tx_fifo_write_entry;
  logic [$clog2(TX_FIFO_DEPTH):0] tx_fifo_used;
  logic tx_fifo_read;
  logic tx_fifo_empty;
  logic [$clog2(TX_FIFO_DEPTH):0] tx_fifo_level;
  logic [WORD_BITS:0] tx_fifo_read_entry;
  logic tx_fifo_newest_tag;
  logic [15:0] underflow_snapshot;
  logic underflow_toggle;
  logic underflow_taken;

  // clocks and resets
  lane_clocking u_clocking (
    .scan_mode(scan_mode),
    .core_clk(core_clk),
    .lane_rst_n(lane_rst_n),
    .core_rst_n(core_rst_n),
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .gate_rx_enable(gate_rx_enable),
    .rx_force_open(rx_idle),
    .rx_reset_n(rx_reset_n),
    .rx_gated_clk(rx_gated_clk),
    .rx_clock_toggle(rx_clock_toggle),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n),
    .gate_tx_enable(gate_tx_enable),
    .tx_force_open(tx_idle),
    .tx_reset_n(tx_reset_n),
    .tx_gated_clk(tx_gated_clk)
  );

  // crossing hold handshakes, on the ungated roots
  reset_handshake #(.SETTLE_CYCLES(4)) u_rx_handshake (
    .a_clk(rx_clk),
    .a_rst_n(rx_reset_n),
    .a_hold(lane_rx_reset),
    .a_idle(rx_idle),
    .b_clk(core_clk),
    .b_rst_n(core_rst_n),
    .b_hold(core_rx_hold),
    .b_idle(core_rx_idle)
  );

  reset_handshake #(.SETTLE_CYCLES(4)) u_tx_handshake (
    .a_clk(tx_clk),
    .a_rst_n(tx_reset_n),
    .a_hold(lane_tx_reset),
    .a_idle(tx_idle),
    .b_clk(core_clk),
    .b_rst_n(core_rst_n),
    .b_hold(core_tx_hold),
    .b_idle(core_tx_idle)
  );

  // receive
  lane_rx_front u_rx_front (
    .clk(rx_gated_clk),
    .rx_data(rx_data),
    .incoming(incoming),
    .recent(recent),
    .older(older),
    .oldest(oldest)
  );

  sync_2ff u_rehunt (
    .clk(rx_gated_clk),
    .d(rehunt_core),
    .q(rehunt_rx)
  );

  sync_2ff u_fast_hunt (
    .clk(rx_gated_clk),
    .d(fast_hunt_core),
    .q(fast_hunt_rx)
  );

  lane_marker_hunt u_hunt (
    .clk(rx_gated_clk),
    .rst_n(rx_reset_n),
    .rehunt(rehunt_rx),
    .lock_lost(lock_lost),
    .slept(slept),
    .fast_hunt(fast_hunt_rx),
    .incoming(incoming),
    .recent(recent),
    .control_toggle(control_toggle),
    .control_tolerance(control_tolerance),
    .control_miss_limit(control_miss_limit),
    .tolerance(tolerance),
    .miss_limit(miss_limit),
    .offset(offset),
    .found(found),
    .locked(locked),
    .slow_pass(slow_pass)
  );

  lane_aligner u_aligner (
    .clk(rx_gated_clk),
    .rst_n(rx_reset_n),
    .rehunt(rehunt_rx),
    .older(older),
    .oldest(oldest),
    .offset(offset),
    .found(found),
    .tolerance(tolerance),
    .miss_limit(miss_limit),
    .lock_lost(lock_lost),
    .slept(slept),
    .entry_write(entry_write),
    .entry(entry)
  );

  async_fifo #(
    .DEPTH(RX_FIFO_DEPTH),
    .WIDTH(WORD_BITS + 1),
    .READ_SETTLE(1)
  ) u_rx_fifo (
    .write_clk(rx_gated_clk),
    .test_enable(scan_mode),
    .write_clear(rx_idle),
    .write_enable(entry_write),
    .write_data(entry),
    .write_used(rx_fifo_used),
    .read_clk(core_clk),
    .read_clear(core_rx_idle),
    .read_enable(rx_fifo_read),
    .read_data(rx_fifo_entry),
    .read_newest_tag(),
    .read_level(rx_fifo_level),
    .read_empty(rx_fifo_empty)
  );

  lane_rx_core u_rx_core (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .idle(core_rx_idle),
    .fifo_empty(rx_fifo_empty),
    .fifo_entry(rx_fifo_entry),
    .fifo_read(rx_fifo_read),
    .rx_locked(locked),
    .rx_slow_pass(slow_pass),
    .rx_clock_toggle(rx_clock_toggle),
    .lane_rehunt(lane_rehunt),
    .rehunt(rehunt_core),
    .lane_fast_hunt(lane_fast_hunt),
    .fast_hunt(fast_hunt_core),
    .lane_rx_data(lane_rx_data),
    .lane_rx_valid(lane_rx_valid),
    .lane_rx_marker(lane_rx_marker),
    .lane_rx_type(lane_rx_type),
    .lane_rx_count(lane_rx_count),
    .lane_rx_count_ok(lane_rx_count_ok),
    .lane_rx_locked(lane_rx_locked),
    .status_slow_pass(status_slow_pass),
    .status_offset(status_offset),
    .status_type(status_type),
    .status_count(status_count),
    .markers_delivered(markers_delivered),
    .lock_losses(lock_losses)
  );

  // transmit
  lane_tx_sequencer u_tx_sequencer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .lane_tx_data(lane_tx_data),
    .lane_tx_valid(lane_tx_valid),
    .lane_tx_ready(lane_tx_ready),
    .lane_tx_start(lane_tx_start),
    .lane_tx_own(lane_tx_own),
    .lane_tx_lpi(lane_tx_lpi),
    .lane_tx_refresh(lane_tx_refresh),
    .lane_tx_quiet(lane_tx_quiet),
    .fifo_clear(core_tx_idle),
    .fifo_used(tx_fifo_used),
    .fifo_write(tx_fifo_write),
    .fifo_entry(tx_fifo_write_entry)
  );

  async_fifo #(
    .DEPTH(TX_FIFO_DEPTH),
    .WIDTH(WORD_BITS + 1),
    .READ_SETTLE(0)
  ) u_tx_fifo (
    .write_clk(core_clk),
    .test_enable(scan_mode),
    .write_clear(core_tx_idle),
    .write_enable(tx_fifo_write),
    .write_data(tx_fifo_write_entry),
    .write_used(tx_fifo_used),
    .read_clk(tx_gated_clk),
    .read_clear(tx_idle),
    .read_enable(tx_fifo_read),
    .read_data(tx_fifo_read_entry),
    .read_newest_tag(tx_fifo_newest_tag),
    .read_level(tx_fifo_level),
    .read_empty(tx_fifo_empty)
  );

  lane_tx_back u_tx_back (
    .clk(tx_gated_clk),
    .idle(tx_idle),
    .fifo_empty(tx_fifo_empty),
    .fifo_level(tx_fifo_level),
    .fifo_entry(tx_fifo_read_entry),
    .fifo_newest_tag(tx_fifo_newest_tag),
    .fifo_read(tx_fifo_read),
    .tx_data(tx_data),
    .tx_quiet(tx_quiet),
    .underflow_snapshot(underflow_snapshot),
    .underflow_toggle(underflow_toggle),
    .underflow_taken(underflow_taken)
  );

  // registers
  lane_regs u_regs (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .locked(lane_rx_locked),
    .slow_pass(status_slow_pass),
    .offset(status_offset),
    .marker_type(status_type),
    .marker_count(status_count),
    .markers_delivered(markers_delivered),
    .lock_losses(lock_losses),
    .tolerance(control_tolerance),
    .miss_limit(control_miss_limit),
    .control_toggle(control_toggle),
    .underflow_snapshot(underflow_snapshot),
    .underflow_toggle(underflow_toggle),
    .underflow_taken(underflow_taken)
  );

  // scan chains are stitched at insertion
  assign scan_out = '0;

endmodule
