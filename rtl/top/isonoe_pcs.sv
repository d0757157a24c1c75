module isonoe_pcs
  import isonoe_pkg::*;
(
  // core clock and reset, north edge
  input  logic core_clk,
  input  logic core_rst_n,

  // lane 0 serdes, south edge
  input  logic rx0_clk,
  input  logic rx0_rst_n,
  input  logic [WORD_BITS-1:0] rx0_data,
  input  logic rx0_detect,
  input  logic tx0_clk,
  input  logic tx0_rst_n,
  output logic [WORD_BITS-1:0] tx0_data,
  output logic tx0_quiet,

  // lane 1 serdes, south edge
  input  logic rx1_clk,
  input  logic rx1_rst_n,
  input  logic [WORD_BITS-1:0] rx1_data,
  input  logic rx1_detect,
  input  logic tx1_clk,
  input  logic tx1_rst_n,
  output logic [WORD_BITS-1:0] tx1_data,
  output logic tx1_quiet,

  // lane 2 serdes, south edge
  input  logic rx2_clk,
  input  logic rx2_rst_n,
  input  logic [WORD_BITS-1:0] rx2_data,
  input  logic rx2_detect,
  input  logic tx2_clk,
  input  logic tx2_rst_n,
  output logic [WORD_BITS-1:0] tx2_data,
  output logic tx2_quiet,

  // lane 3 serdes, south edge
  input  logic rx3_clk,
  input  logic rx3_rst_n,
  input  logic [WORD_BITS-1:0] rx3_data,
  input  logic rx3_detect,
  input  logic tx3_clk,
  input  logic tx3_rst_n,
  output logic [WORD_BITS-1:0] tx3_data,
  output logic tx3_quiet,

  // lane 4 serdes, south edge
  input  logic rx4_clk,
  input  logic rx4_rst_n,
  input  logic [WORD_BITS-1:0] rx4_data,
  input  logic rx4_detect,
  input  logic tx4_clk,
  input  logic tx4_rst_n,
  output logic [WORD_BITS-1:0] tx4_data,
  output logic tx4_quiet,

  // lane 5 serdes, south edge
  input  logic rx5_clk,
  input  logic rx5_rst_n,
  input  logic [WORD_BITS-1:0] rx5_data,
  input  logic rx5_detect,
  input  logic tx5_clk,
  input  logic tx5_rst_n,
  output logic [WORD_BITS-1:0] tx5_data,
  output logic tx5_quiet,

  // lane 6 serdes, south edge
  input  logic rx6_clk,
  input  logic rx6_rst_n,
  input  logic [WORD_BITS-1:0] rx6_data,
  input  logic rx6_detect,
  input  logic tx6_clk,
  input  logic tx6_rst_n,
  output logic [WORD_BITS-1:0] tx6_data,
  output logic tx6_quiet,

  // lane 7 serdes, south edge
  input  logic rx7_clk,
  input  logic rx7_rst_n,
  input  logic [WORD_BITS-1:0] rx7_data,
  input  logic rx7_detect,
  input  logic tx7_clk,
  input  logic tx7_rst_n,
  output logic [WORD_BITS-1:0] tx7_data,
  output logic tx7_quiet,

  // receive to the neighbor, north edge
  output logic [LANES*WORD_BITS-1:0] fec_rx_data,
  output logic fec_rx_valid,
  output logic fec_rx_start,
  output logic fec_rx_lpi,

  // transmit from the neighbor, north edge
  input  logic [LANES*WORD_BITS-1:0] fec_tx_data,
  input  logic fec_tx_valid,
  output logic fec_tx_start,
  output logic fec_tx_ready,
  input  logic fec_tx_lpi,

  // register port, west edge
  input  logic mgmt_clk,
  input  logic mgmt_rst_n,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic reg_error,

  // scan, west edge
  input  logic test_mode,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int LANE_SCAN_BASE = TOP_SCAN_CHAINS;

  // per-lane views of the serdes ports
  logic [LANES-1:0] rx_clk;
  logic [LANES-1:0] rx_rst_n;
  logic [LANES-1:0] rx_detect;
  logic [LANES-1:0] tx_clk;
  logic [LANES-1:0] tx_rst_n;
  logic [LANES-1:0] tx_quiet;
  logic [WORD_BITS-1:0] rx_data [LANES];
  logic [WORD_BITS-1:0] tx_data [LANES];

  // resets and clocks
  logic core_reset_early_n;
  logic always_on_reset_n;
  logic [REGIONAL_GATES-1:0] region_reset_n;
  logic mgmt_reset_n;
  logic [REGIONAL_GATES-1:0] gate_request;
  logic [REGIONAL_GATES-1:0] gate_open;
  logic [REGIONAL_GATES-1:0] region_clk;

  // lane control from the wake sequencer
  logic gate_rx_enable;
  logic gate_tx_enable;
  logic lane_rehunt;
  logic lane_fast_hunt;
  logic lane_tx_lpi;
  logic lane_tx_refresh;
  logic rx_run;

  // lane receive words
  logic [WORD_BITS-1:0] lane_rx_data [LANES];
  logic [LANES-1:0] lane_rx_valid;
  logic [LANES-1:0] lane_rx_marker;
  logic [1:0] lane_rx_type [LANES];
  logic [7:0] lane_rx_count [LANES];
  logic [LANES-1:0] lane_rx_count_ok;
  logic [LANES-1:0] lane_rx_locked;

  // lane transmit slots
  logic [LANES*WORD_BITS-1:0] lane_tx_data;
  logic [LANES-1:0] lane_tx_valid;
  logic [LANES-1:0] lane_tx_ready;
  logic [LANES-1:0] lane_tx_start;
  logic [LANES-1:0] lane_tx_own;
  logic [LANES-1:0] lane_tx_quiet;
  logic [LANES-1:0] lane_rx_reset;
  logic [LANES-1:0] lane_tx_reset;

  // configuration bus
  logic [LANES-1:0] cfg_req;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [LANES-1:0] cfg_ack;
  logic [LANES*32-1:0] cfg_rdata;
  logic [LANES-1:0] lane_access;

  // broadcasts and answers through the register stages beside the lanes
  logic [LANES-1:0] staged_cfg_req;
  logic [LANES-1:0] staged_cfg_write;
  logic [7:0] staged_cfg_addr [LANES];
  logic [31:0] staged_cfg_wdata [LANES];
  logic [LANES-1:0] staged_rehunt;
  logic [LANES-1:0] staged_fast_hunt;
  logic [LANES-1:0] staged_tx_lpi;
  logic [LANES-1:0] staged_tx_refresh;
  logic [LANES-1:0] lane_cfg_ack;
  logic [LANES*32-1:0] lane_cfg_rdata;

  // register port to register bus
  logic bus_req;
  logic bus_write;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;
  logic bus_done;
  logic [31:0] bus_rdata;
  logic bus_error;

  // settings, status and events
  logic wake_enable;
  logic refresh_enable;
  logic [15:0] wake_limit;
  logic [15:0] refresh_interval;
  logic [15:0] refresh_length;
  logic [2:0] rx_status;
  logic [1:0] tx_status;
  logic [LANES-1:0] lanes_detecting;
  logic [15:0] wake_time;
  logic tx_slot_gap;
  logic [5:0] event_set;

  // deskew lanes to deskew control
  logic [LANES-1:0] deskew_locked;
  logic [7:0] newest_count [LANES];
  logic [7:0] previous_count [LANES];
  logic [7:0] reference_newest_count;
  logic [7:0] reference_previous_count;
  logic [LANES-1:0] lane_newest_refresh;
  logic [LANES-1:0] lane_match_newest;
  logic [LANES-1:0] lane_match_previous;
  logic [LANES-1:0] lane_release_newest;
  logic [LANES-1:0] lane_release_previous;
  logic [LANES*7-1:0] lane_age_newest;
  logic [LANES*7-1:0] lane_age_previous;
  logic [LANES*8-1:0] lane_fill;
  logic [LANES-1:0] lane_sleep_next_block;
  logic [LANES-1:0] lane_sleep_marker;
  logic [LANES-1:0] lane_rapid_marker;
  logic [LANES-1:0] lane_row_ready_one;
  logic [LANES-1:0] lane_row_ready_two;
  logic [LANES-1:0] lane_row_stop_now;
  logic [LANES-1:0] lane_row_stop_next;
  logic [LANES-1:0] lane_overrun;

  // deskew control commands
  logic [7:0] candidate_newest;
  logic [7:0] candidate_previous;
  logic pair_capture;
  logic [7:0] pair_count;
  logic base_advance;
  logic check_read;
  logic [6:0] check_word_low;
  logic [6:0] check_word_high;
  logic release_load;
  logic row_read;
  logic [3:0] check_rotate;
  logic check_first;
  logic check_last;
  logic check_done;
  logic check_pass;
  logic release_active;
  logic [LANES*WORD_BITS-1:0] rx_read_data;

  // receive datapath to the wake sequencer
  logic rx_released;
  logic rx_checking;
  logic rx_refresh_seen;
  logic rx_sleep_done;
  logic rx_skew_error;
  logic rx_check_failed;
  logic rx_check_passed;
  logic rx_rehunt;
  logic rx_lock_lost;
  logic [6:0] rx_skew_words;

  // serdes port views
  assign rx_clk = {rx7_clk, rx6_clk, rx5_clk, rx4_clk, rx3_clk, rx2_clk, rx1_clk, rx0_clk};
  assign rx_rst_n = {rx7_rst_n, rx6_rst_n, rx5_rst_n, rx4_rst_n, rx3_rst_n, rx2_rst_n, rx1_rst_n, rx0_rst_n};
  assign rx_detect = {rx7_detect, rx6_detect, rx5_detect, rx4_detect, rx3_detect, rx2_detect, rx1_detect, rx0_detect};
  assign tx_clk = {tx7_clk, tx6_clk, tx5_clk, tx4_clk, tx3_clk, tx2_clk, tx1_clk, tx0_clk};
  assign tx_rst_n = {tx7_rst_n, tx6_rst_n, tx5_rst_n, tx4_rst_n, tx3_rst_n, tx2_rst_n, tx1_rst_n, tx0_rst_n};
  assign rx_data[0] = rx0_data;
  assign rx_data[1] = rx1_data;
  assign rx_data[2] = rx2_data;
  assign rx_data[3] = rx3_data;
  assign rx_data[4] = rx4_data;
  assign rx_data[5] = rx5_data;
  assign rx_data[6] = rx6_data;
  assign rx_data[7] = rx7_data;
  assign tx0_data = tx_data[0];
  assign tx1_data = tx_data[1];
  assign tx2_data = tx_data[2];
  assign tx3_data = tx_data[3];
  assign tx4_data = tx_data[4];
  assign tx5_data = tx_data[5];
  assign tx6_data = tx_data[6];
  assign tx7_data = tx_data[7];
  assign tx0_quiet = tx_quiet[0];
  assign tx1_quiet = tx_quiet[1];
  assign tx2_quiet = tx_quiet[2];
  assign tx3_quiet = tx_quiet[3];
  assign tx4_quiet = tx_quiet[4];
  assign tx5_quiet = tx_quiet[5];
  assign tx6_quiet = tx_quiet[6];
  assign tx7_quiet = tx_quiet[7];

  // scan ports of the top stay low until insertion
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // resets
  reset_sync #(
    .STAGES(8)
  ) u_core_reset_sync (
    .clk(core_clk),
    .raw_rst_n(core_rst_n),
    .rst_n(core_reset_early_n)
  );

  reset_sync #(
    .STAGES(8)
  ) u_mgmt_reset_sync (
    .clk(mgmt_clk),
    .raw_rst_n(mgmt_rst_n),
    .rst_n(mgmt_reset_n)
  );

  core_reset_tree u_core_reset_tree (
    .core_clk(core_clk),
    .reset_early_n(core_reset_early_n),
    .always_on_reset_n(always_on_reset_n),
    .region_reset_n(region_reset_n)
  );

  // core trunk
  core_trunk u_core_trunk (
    .core_clk(core_clk),
    .reset_early_n(core_reset_early_n),
    .test_mode(test_mode),
    .gate_request(gate_request),
    .gate_open(gate_open),
    .region_clk(region_clk)
  );

  // low-power idle and gate enables
  wake_sequencer u_wake_sequencer (
    .clk(core_clk),
    .rst_n(always_on_reset_n),
    .rx_detect(rx_detect),
    .lane_rx_reset(lane_rx_reset),
    .lane_tx_reset(lane_tx_reset),
    .lane_tx_quiet(lane_tx_quiet),
    .fec_tx_lpi(fec_tx_lpi),
    .tx_block_start(fec_tx_start),
    .rx_released(rx_released),
    .rx_checking(rx_checking),
    .rx_refresh_seen(rx_refresh_seen),
    .rx_sleep_done(rx_sleep_done),
    .rx_sleep_marker(lane_sleep_marker),
    .rx_rapid_marker(lane_rapid_marker),
    .rx_skew_error(rx_skew_error),
    .rx_check_failed(rx_check_failed),
    .rx_rehunt(rx_rehunt),
    .rx_lock_lost(rx_lock_lost),
    .rx_run(rx_run),
    .wake_enable(wake_enable),
    .refresh_enable(refresh_enable),
    .wake_limit(wake_limit),
    .refresh_interval(refresh_interval),
    .refresh_length(refresh_length),
    .lane_access(lane_access),
    .gate_request(gate_request),
    .gate_rx_enable(gate_rx_enable),
    .gate_tx_enable(gate_tx_enable),
    .lane_rehunt(lane_rehunt),
    .lane_fast_hunt(lane_fast_hunt),
    .lane_tx_lpi(lane_tx_lpi),
    .lane_tx_refresh(lane_tx_refresh),
    .rx_status(rx_status),
    .tx_status(tx_status),
    .lanes_detecting(lanes_detecting),
    .wake_time(wake_time),
    .event_set(event_set)
  );

  // register port and register bus
  reg_port u_reg_port (
    .mgmt_clk(mgmt_clk),
    .mgmt_rst_n(mgmt_reset_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .core_clk(core_clk),
    .core_rst_n(always_on_reset_n),
    .bus_req(bus_req),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_done(bus_done),
    .bus_rdata(bus_rdata),
    .bus_error(bus_error)
  );

  reg_bus u_reg_bus (
    .clk(core_clk),
    .rst_n(always_on_reset_n),
    .bus_req(bus_req),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_done(bus_done),
    .bus_rdata(bus_rdata),
    .bus_error(bus_error),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .lane_access(lane_access),
    .lane_gate_open(gate_open[LANES-1:0]),
    .wake_enable(wake_enable),
    .refresh_enable(refresh_enable),
    .wake_limit(wake_limit),
    .refresh_interval(refresh_interval),
    .refresh_length(refresh_length),
    .rx_state(rx_status),
    .tx_state(tx_status),
    .lanes_locked(lane_rx_locked),
    .lanes_detecting(lanes_detecting),
    .wake_time(wake_time),
    .skew_words(rx_skew_words),
    .check_passed(rx_check_passed),
    .check_failed(rx_check_failed),
    .event_set(event_set),
    .tx_gap(tx_slot_gap)
  );

  // transmit distribution
  tx_distribution u_tx_distribution (
    .clk(region_clk[GATE_TX]),
    .rst_n(region_reset_n[GATE_TX]),
    .fec_tx_data(fec_tx_data),
    .fec_tx_valid(fec_tx_valid),
    .fec_tx_ready(fec_tx_ready),
    .fec_tx_start(fec_tx_start),
    .lane_tx_ready(lane_tx_ready),
    .lane_tx_start(lane_tx_start[0]),
    .lane_tx_own(lane_tx_own[0]),
    .lane_tx_valid(lane_tx_valid),
    .lane_tx_data(lane_tx_data),
    .slot_gap(tx_slot_gap)
  );

  // register stages, one beside each lane. They run on the always-on clock so that they follow
  // the broadcasts while a lane gate is closed, and take that lane's reset copy to keep its net local.
  lane_stage u_lane_stage0 (
    .clk(core_clk),
    .rst_n(region_reset_n[0]),
    .cfg_req(cfg_req[0]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .rehunt(lane_rehunt),
    .fast_hunt(lane_fast_hunt),
    .tx_lpi(lane_tx_lpi),
    .tx_refresh(lane_tx_refresh),
    .cfg_ack(cfg_ack[0]),
    .cfg_rdata(cfg_rdata[0*32 +: 32]),
    .lane_cfg_req(staged_cfg_req[0]),
    .lane_cfg_write(staged_cfg_write[0]),
    .lane_cfg_addr(staged_cfg_addr[0]),
    .lane_cfg_wdata(staged_cfg_wdata[0]),
    .lane_rehunt(staged_rehunt[0]),
    .lane_fast_hunt(staged_fast_hunt[0]),
    .lane_tx_lpi(staged_tx_lpi[0]),
    .lane_tx_refresh(staged_tx_refresh[0]),
    .lane_cfg_ack(lane_cfg_ack[0]),
    .lane_cfg_rdata(lane_cfg_rdata[0*32 +: 32])
  );

  lane_stage u_lane_stage1 (
    .clk(core_clk),
    .rst_n(region_reset_n[1]),
    .cfg_req(cfg_req[1]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .rehunt(lane_rehunt),
    .fast_hunt(lane_fast_hunt),
    .tx_lpi(lane_tx_lpi),
    .tx_refresh(lane_tx_refresh),
    .cfg_ack(cfg_ack[1]),
    .cfg_rdata(cfg_rdata[1*32 +: 32]),
    .lane_cfg_req(staged_cfg_req[1]),
    .lane_cfg_write(staged_cfg_write[1]),
    .lane_cfg_addr(staged_cfg_addr[1]),
    .lane_cfg_wdata(staged_cfg_wdata[1]),
    .lane_rehunt(staged_rehunt[1]),
    .lane_fast_hunt(staged_fast_hunt[1]),
    .lane_tx_lpi(staged_tx_lpi[1]),
    .lane_tx_refresh(staged_tx_refresh[1]),
    .lane_cfg_ack(lane_cfg_ack[1]),
    .lane_cfg_rdata(lane_cfg_rdata[1*32 +: 32])
  );

  lane_stage u_lane_stage2 (
    .clk(core_clk),
    .rst_n(region_reset_n[2]),
    .cfg_req(cfg_req[2]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .rehunt(lane_rehunt),
    .fast_hunt(lane_fast_hunt),
    .tx_lpi(lane_tx_lpi),
    .tx_refresh(lane_tx_refresh),
    .cfg_ack(cfg_ack[2]),
    .cfg_rdata(cfg_rdata[2*32 +: 32]),
    .lane_cfg_req(staged_cfg_req[2]),
    .lane_cfg_write(staged_cfg_write[2]),
    .lane_cfg_addr(staged_cfg_addr[2]),
    .lane_cfg_wdata(staged_cfg_wdata[2]),
    .lane_rehunt(staged_rehunt[2]),
    .lane_fast_hunt(staged_fast_hunt[2]),
    .lane_tx_lpi(staged_tx_lpi[2]),
    .lane_tx_refresh(staged_tx_refresh[2]),
    .lane_cfg_ack(lane_cfg_ack[2]),
    .lane_cfg_rdata(lane_cfg_rdata[2*32 +: 32])
  );

  lane_stage u_lane_stage3 (
    .clk(core_clk),
    .rst_n(region_reset_n[3]),
    .cfg_req(cfg_req[3]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .rehunt(lane_rehunt),
    .fast_hunt(lane_fast_hunt),
    .tx_lpi(lane_tx_lpi),
    .tx_refresh(lane_tx_refresh),
    .cfg_ack(cfg_ack[3]),
    .cfg_rdata(cfg_rdata[3*32 +: 32]),
    .lane_cfg_req(staged_cfg_req[3]),
    .lane_cfg_write(staged_cfg_write[3]),
    .lane_cfg_addr(staged_cfg_addr[3]),
    .lane_cfg_wdata(staged_cfg_wdata[3]),
    .lane_rehunt(staged_rehunt[3]),
    .lane_fast_hunt(staged_fast_hunt[3]),
    .lane_tx_lpi(staged_tx_lpi[3]),
    .lane_tx_refresh(staged_tx_refresh[3]),
    .lane_cfg_ack(lane_cfg_ack[3]),
    .lane_cfg_rdata(lane_cfg_rdata[3*32 +: 32])
  );

  lane_stage u_lane_stage4 (
    .clk(core_clk),
    .rst_n(region_reset_n[4]),
    .cfg_req(cfg_req[4]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .rehunt(lane_rehunt),
    .fast_hunt(lane_fast_hunt),
    .tx_lpi(lane_tx_lpi),
    .tx_refresh(lane_tx_refresh),
    .cfg_ack(cfg_ack[4]),
    .cfg_rdata(cfg_rdata[4*32 +: 32]),
    .lane_cfg_req(staged_cfg_req[4]),
    .lane_cfg_write(staged_cfg_write[4]),
    .lane_cfg_addr(staged_cfg_addr[4]),
    .lane_cfg_wdata(staged_cfg_wdata[4]),
    .lane_rehunt(staged_rehunt[4]),
    .lane_fast_hunt(staged_fast_hunt[4]),
    .lane_tx_lpi(staged_tx_lpi[4]),
    .lane_tx_refresh(staged_tx_refresh[4]),
    .lane_cfg_ack(lane_cfg_ack[4]),
    .lane_cfg_rdata(lane_cfg_rdata[4*32 +: 32])
  );

  lane_stage u_lane_stage5 (
    .clk(core_clk),
    .rst_n(region_reset_n[5]),
    .cfg_req(cfg_req[5]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .rehunt(lane_rehunt),
    .fast_hunt(lane_fast_hunt),
    .tx_lpi(lane_tx_lpi),
    .tx_refresh(lane_tx_refresh),
    .cfg_ack(cfg_ack[5]),
    .cfg_rdata(cfg_rdata[5*32 +: 32]),
    .lane_cfg_req(staged_cfg_req[5]),
    .lane_cfg_write(staged_cfg_write[5]),
    .lane_cfg_addr(staged_cfg_addr[5]),
    .lane_cfg_wdata(staged_cfg_wdata[5]),
    .lane_rehunt(staged_rehunt[5]),
    .lane_fast_hunt(staged_fast_hunt[5]),
    .lane_tx_lpi(staged_tx_lpi[5]),
    .lane_tx_refresh(staged_tx_refresh[5]),
    .lane_cfg_ack(lane_cfg_ack[5]),
    .lane_cfg_rdata(lane_cfg_rdata[5*32 +: 32])
  );

  lane_stage u_lane_stage6 (
    .clk(core_clk),
    .rst_n(region_reset_n[6]),
    .cfg_req(cfg_req[6]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .rehunt(lane_rehunt),
    .fast_hunt(lane_fast_hunt),
    .tx_lpi(lane_tx_lpi),
    .tx_refresh(lane_tx_refresh),
    .cfg_ack(cfg_ack[6]),
    .cfg_rdata(cfg_rdata[6*32 +: 32]),
    .lane_cfg_req(staged_cfg_req[6]),
    .lane_cfg_write(staged_cfg_write[6]),
    .lane_cfg_addr(staged_cfg_addr[6]),
    .lane_cfg_wdata(staged_cfg_wdata[6]),
    .lane_rehunt(staged_rehunt[6]),
    .lane_fast_hunt(staged_fast_hunt[6]),
    .lane_tx_lpi(staged_tx_lpi[6]),
    .lane_tx_refresh(staged_tx_refresh[6]),
    .lane_cfg_ack(lane_cfg_ack[6]),
    .lane_cfg_rdata(lane_cfg_rdata[6*32 +: 32])
  );

  lane_stage u_lane_stage7 (
    .clk(core_clk),
    .rst_n(region_reset_n[7]),
    .cfg_req(cfg_req[7]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .rehunt(lane_rehunt),
    .fast_hunt(lane_fast_hunt),
    .tx_lpi(lane_tx_lpi),
    .tx_refresh(lane_tx_refresh),
    .cfg_ack(cfg_ack[7]),
    .cfg_rdata(cfg_rdata[7*32 +: 32]),
    .lane_cfg_req(staged_cfg_req[7]),
    .lane_cfg_write(staged_cfg_write[7]),
    .lane_cfg_addr(staged_cfg_addr[7]),
    .lane_cfg_wdata(staged_cfg_wdata[7]),
    .lane_rehunt(staged_rehunt[7]),
    .lane_fast_hunt(staged_fast_hunt[7]),
    .lane_tx_lpi(staged_tx_lpi[7]),
    .lane_tx_refresh(staged_tx_refresh[7]),
    .lane_cfg_ack(lane_cfg_ack[7]),
    .lane_cfg_rdata(lane_cfg_rdata[7*32 +: 32])
  );

  // lane partitions
  pcs_lane u_lane0 (
    .core_clk(region_clk[0]),
    .lane_rst_n(region_reset_n[0]),
    .rx_clk(rx_clk[0]),
    .rx_rst_n(rx_rst_n[0]),
    .rx_data(rx_data[0]),
    .tx_clk(tx_clk[0]),
    .tx_rst_n(tx_rst_n[0]),
    .tx_data(tx_data[0]),
    .tx_quiet(tx_quiet[0]),
    .gate_rx_enable(gate_rx_enable),
    .gate_tx_enable(gate_tx_enable),
    .lane_rx_data(lane_rx_data[0]),
    .lane_rx_valid(lane_rx_valid[0]),
    .lane_rx_marker(lane_rx_marker[0]),
    .lane_rx_type(lane_rx_type[0]),
    .lane_rx_count(lane_rx_count[0]),
    .lane_rx_count_ok(lane_rx_count_ok[0]),
    .lane_rx_locked(lane_rx_locked[0]),
    .lane_rehunt(staged_rehunt[0]),
    .lane_fast_hunt(staged_fast_hunt[0]),
    .lane_tx_data(lane_tx_data[0*WORD_BITS +: WORD_BITS]),
    .lane_tx_valid(lane_tx_valid[0]),
    .lane_tx_ready(lane_tx_ready[0]),
    .lane_tx_start(lane_tx_start[0]),
    .lane_tx_own(lane_tx_own[0]),
    .lane_tx_lpi(staged_tx_lpi[0]),
    .lane_tx_refresh(staged_tx_refresh[0]),
    .lane_tx_quiet(lane_tx_quiet[0]),
    .lane_rx_reset(lane_rx_reset[0]),
    .lane_tx_reset(lane_tx_reset[0]),
    .cfg_req(staged_cfg_req[0]),
    .cfg_write(staged_cfg_write[0]),
    .cfg_addr(staged_cfg_addr[0]),
    .cfg_wdata(staged_cfg_wdata[0]),
    .cfg_ack(lane_cfg_ack[0]),
    .cfg_rdata(lane_cfg_rdata[0*32 +: 32]),
    .scan_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[LANE_SCAN_BASE + 0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[LANE_SCAN_BASE + 0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  pcs_lane u_lane1 (
    .core_clk(region_clk[1]),
    .lane_rst_n(region_reset_n[1]),
    .rx_clk(rx_clk[1]),
    .rx_rst_n(rx_rst_n[1]),
    .rx_data(rx_data[1]),
    .tx_clk(tx_clk[1]),
    .tx_rst_n(tx_rst_n[1]),
    .tx_data(tx_data[1]),
    .tx_quiet(tx_quiet[1]),
    .gate_rx_enable(gate_rx_enable),
    .gate_tx_enable(gate_tx_enable),
    .lane_rx_data(lane_rx_data[1]),
    .lane_rx_valid(lane_rx_valid[1]),
    .lane_rx_marker(lane_rx_marker[1]),
    .lane_rx_type(lane_rx_type[1]),
    .lane_rx_count(lane_rx_count[1]),
    .lane_rx_count_ok(lane_rx_count_ok[1]),
    .lane_rx_locked(lane_rx_locked[1]),
    .lane_rehunt(staged_rehunt[1]),
    .lane_fast_hunt(staged_fast_hunt[1]),
    .lane_tx_data(lane_tx_data[1*WORD_BITS +: WORD_BITS]),
    .lane_tx_valid(lane_tx_valid[1]),
    .lane_tx_ready(lane_tx_ready[1]),
    .lane_tx_start(lane_tx_start[1]),
    .lane_tx_own(lane_tx_own[1]),
    .lane_tx_lpi(staged_tx_lpi[1]),
    .lane_tx_refresh(staged_tx_refresh[1]),
    .lane_tx_quiet(lane_tx_quiet[1]),
    .lane_rx_reset(lane_rx_reset[1]),
    .lane_tx_reset(lane_tx_reset[1]),
    .cfg_req(staged_cfg_req[1]),
    .cfg_write(staged_cfg_write[1]),
    .cfg_addr(staged_cfg_addr[1]),
    .cfg_wdata(staged_cfg_wdata[1]),
    .cfg_ack(lane_cfg_ack[1]),
    .cfg_rdata(lane_cfg_rdata[1*32 +: 32]),
    .scan_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[LANE_SCAN_BASE + 1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[LANE_SCAN_BASE + 1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  pcs_lane u_lane2 (
    .core_clk(region_clk[2]),
    .lane_rst_n(region_reset_n[2]),
    .rx_clk(rx_clk[2]),
    .rx_rst_n(rx_rst_n[2]),
    .rx_data(rx_data[2]),
    .tx_clk(tx_clk[2]),
    .tx_rst_n(tx_rst_n[2]),
    .tx_data(tx_data[2]),
    .tx_quiet(tx_quiet[2]),
    .gate_rx_enable(gate_rx_enable),
    .gate_tx_enable(gate_tx_enable),
    .lane_rx_data(lane_rx_data[2]),
    .lane_rx_valid(lane_rx_valid[2]),
    .lane_rx_marker(lane_rx_marker[2]),
    .lane_rx_type(lane_rx_type[2]),
    .lane_rx_count(lane_rx_count[2]),
    .lane_rx_count_ok(lane_rx_count_ok[2]),
    .lane_rx_locked(lane_rx_locked[2]),
    .lane_rehunt(staged_rehunt[2]),
    .lane_fast_hunt(staged_fast_hunt[2]),
    .lane_tx_data(lane_tx_data[2*WORD_BITS +: WORD_BITS]),
    .lane_tx_valid(lane_tx_valid[2]),
    .lane_tx_ready(lane_tx_ready[2]),
    .lane_tx_start(lane_tx_start[2]),
    .lane_tx_own(lane_tx_own[2]),
    .lane_tx_lpi(staged_tx_lpi[2]),
    .lane_tx_refresh(staged_tx_refresh[2]),
    .lane_tx_quiet(lane_tx_quiet[2]),
    .lane_rx_reset(lane_rx_reset[2]),
    .lane_tx_reset(lane_tx_reset[2]),
    .cfg_req(staged_cfg_req[2]),
    .cfg_write(staged_cfg_write[2]),
    .cfg_addr(staged_cfg_addr[2]),
    .cfg_wdata(staged_cfg_wdata[2]),
    .cfg_ack(lane_cfg_ack[2]),
    .cfg_rdata(lane_cfg_rdata[2*32 +: 32]),
    .scan_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[LANE_SCAN_BASE + 2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[LANE_SCAN_BASE + 2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  pcs_lane u_lane3 (
    .core_clk(region_clk[3]),
    .lane_rst_n(region_reset_n[3]),
    .rx_clk(rx_clk[3]),
    .rx_rst_n(rx_rst_n[3]),
    .rx_data(rx_data[3]),
    .tx_clk(tx_clk[3]),
    .tx_rst_n(tx_rst_n[3]),
    .tx_data(tx_data[3]),
    .tx_quiet(tx_quiet[3]),
    .gate_rx_enable(gate_rx_enable),
    .gate_tx_enable(gate_tx_enable),
    .lane_rx_data(lane_rx_data[3]),
    .lane_rx_valid(lane_rx_valid[3]),
    .lane_rx_marker(lane_rx_marker[3]),
    .lane_rx_type(lane_rx_type[3]),
    .lane_rx_count(lane_rx_count[3]),
    .lane_rx_count_ok(lane_rx_count_ok[3]),
    .lane_rx_locked(lane_rx_locked[3]),
    .lane_rehunt(staged_rehunt[3]),
    .lane_fast_hunt(staged_fast_hunt[3]),
    .lane_tx_data(lane_tx_data[3*WORD_BITS +: WORD_BITS]),
    .lane_tx_valid(lane_tx_valid[3]),
    .lane_tx_ready(lane_tx_ready[3]),
    .lane_tx_start(lane_tx_start[3]),
    .lane_tx_own(lane_tx_own[3]),
    .lane_tx_lpi(staged_tx_lpi[3]),
    .lane_tx_refresh(staged_tx_refresh[3]),
    .lane_tx_quiet(lane_tx_quiet[3]),
    .lane_rx_reset(lane_rx_reset[3]),
    .lane_tx_reset(lane_tx_reset[3]),
    .cfg_req(staged_cfg_req[3]),
    .cfg_write(staged_cfg_write[3]),
    .cfg_addr(staged_cfg_addr[3]),
    .cfg_wdata(staged_cfg_wdata[3]),
    .cfg_ack(lane_cfg_ack[3]),
    .cfg_rdata(lane_cfg_rdata[3*32 +: 32]),
    .scan_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[LANE_SCAN_BASE + 3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[LANE_SCAN_BASE + 3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  pcs_lane u_lane4 (
    .core_clk(region_clk[4]),
    .lane_rst_n(region_reset_n[4]),
    .rx_clk(rx_clk[4]),
    .rx_rst_n(rx_rst_n[4]),
    .rx_data(rx_data[4]),
    .tx_clk(tx_clk[4]),
    .tx_rst_n(tx_rst_n[4]),
    .tx_data(tx_data[4]),
    .tx_quiet(tx_quiet[4]),
    .gate_rx_enable(gate_rx_enable),
    .gate_tx_enable(gate_tx_enable),
    .lane_rx_data(lane_rx_data[4]),
    .lane_rx_valid(lane_rx_valid[4]),
    .lane_rx_marker(lane_rx_marker[4]),
    .lane_rx_type(lane_rx_type[4]),
    .lane_rx_count(lane_rx_count[4]),
    .lane_rx_count_ok(lane_rx_count_ok[4]),
    .lane_rx_locked(lane_rx_locked[4]),
    .lane_rehunt(staged_rehunt[4]),
    .lane_fast_hunt(staged_fast_hunt[4]),
    .lane_tx_data(lane_tx_data[4*WORD_BITS +: WORD_BITS]),
    .lane_tx_valid(lane_tx_valid[4]),
    .lane_tx_ready(lane_tx_ready[4]),
    .lane_tx_start(lane_tx_start[4]),
    .lane_tx_own(lane_tx_own[4]),
    .lane_tx_lpi(staged_tx_lpi[4]),
    .lane_tx_refresh(staged_tx_refresh[4]),
    .lane_tx_quiet(lane_tx_quiet[4]),
    .lane_rx_reset(lane_rx_reset[4]),
    .lane_tx_reset(lane_tx_reset[4]),
    .cfg_req(staged_cfg_req[4]),
    .cfg_write(staged_cfg_write[4]),
    .cfg_addr(staged_cfg_addr[4]),
    .cfg_wdata(staged_cfg_wdata[4]),
    .cfg_ack(lane_cfg_ack[4]),
    .cfg_rdata(lane_cfg_rdata[4*32 +: 32]),
    .scan_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[LANE_SCAN_BASE + 4*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[LANE_SCAN_BASE + 4*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  pcs_lane u_lane5 (
    .core_clk(region_clk[5]),
    .lane_rst_n(region_reset_n[5]),
    .rx_clk(rx_clk[5]),
    .rx_rst_n(rx_rst_n[5]),
    .rx_data(rx_data[5]),
    .tx_clk(tx_clk[5]),
    .tx_rst_n(tx_rst_n[5]),
    .tx_data(tx_data[5]),
    .tx_quiet(tx_quiet[5]),
    .gate_rx_enable(gate_rx_enable),
    .gate_tx_enable(gate_tx_enable),
    .lane_rx_data(lane_rx_data[5]),
    .lane_rx_valid(lane_rx_valid[5]),
    .lane_rx_marker(lane_rx_marker[5]),
    .lane_rx_type(lane_rx_type[5]),
    .lane_rx_count(lane_rx_count[5]),
    .lane_rx_count_ok(lane_rx_count_ok[5]),
    .lane_rx_locked(lane_rx_locked[5]),
    .lane_rehunt(staged_rehunt[5]),
    .lane_fast_hunt(staged_fast_hunt[5]),
    .lane_tx_data(lane_tx_data[5*WORD_BITS +: WORD_BITS]),
    .lane_tx_valid(lane_tx_valid[5]),
    .lane_tx_ready(lane_tx_ready[5]),
    .lane_tx_start(lane_tx_start[5]),
    .lane_tx_own(lane_tx_own[5]),
    .lane_tx_lpi(staged_tx_lpi[5]),
    .lane_tx_refresh(staged_tx_refresh[5]),
    .lane_tx_quiet(lane_tx_quiet[5]),
    .lane_rx_reset(lane_rx_reset[5]),
    .lane_tx_reset(lane_tx_reset[5]),
    .cfg_req(staged_cfg_req[5]),
    .cfg_write(staged_cfg_write[5]),
    .cfg_addr(staged_cfg_addr[5]),
    .cfg_wdata(staged_cfg_wdata[5]),
    .cfg_ack(lane_cfg_ack[5]),
    .cfg_rdata(lane_cfg_rdata[5*32 +: 32]),
    .scan_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[LANE_SCAN_BASE + 5*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[LANE_SCAN_BASE + 5*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  pcs_lane u_lane6 (
    .core_clk(region_clk[6]),
    .lane_rst_n(region_reset_n[6]),
    .rx_clk(rx_clk[6]),
    .rx_rst_n(rx_rst_n[6]),
    .rx_data(rx_data[6]),
    .tx_clk(tx_clk[6]),
    .tx_rst_n(tx_rst_n[6]),
    .tx_data(tx_data[6]),
    .tx_quiet(tx_quiet[6]),
    .gate_rx_enable(gate_rx_enable),
    .gate_tx_enable(gate_tx_enable),
    .lane_rx_data(lane_rx_data[6]),
    .lane_rx_valid(lane_rx_valid[6]),
    .lane_rx_marker(lane_rx_marker[6]),
    .lane_rx_type(lane_rx_type[6]),
    .lane_rx_count(lane_rx_count[6]),
    .lane_rx_count_ok(lane_rx_count_ok[6]),
    .lane_rx_locked(lane_rx_locked[6]),
    .lane_rehunt(staged_rehunt[6]),
    .lane_fast_hunt(staged_fast_hunt[6]),
    .lane_tx_data(lane_tx_data[6*WORD_BITS +: WORD_BITS]),
    .lane_tx_valid(lane_tx_valid[6]),
    .lane_tx_ready(lane_tx_ready[6]),
    .lane_tx_start(lane_tx_start[6]),
    .lane_tx_own(lane_tx_own[6]),
    .lane_tx_lpi(staged_tx_lpi[6]),
    .lane_tx_refresh(staged_tx_refresh[6]),
    .lane_tx_quiet(lane_tx_quiet[6]),
    .lane_rx_reset(lane_rx_reset[6]),
    .lane_tx_reset(lane_tx_reset[6]),
    .cfg_req(staged_cfg_req[6]),
    .cfg_write(staged_cfg_write[6]),
    .cfg_addr(staged_cfg_addr[6]),
    .cfg_wdata(staged_cfg_wdata[6]),
    .cfg_ack(lane_cfg_ack[6]),
    .cfg_rdata(lane_cfg_rdata[6*32 +: 32]),
    .scan_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[LANE_SCAN_BASE + 6*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[LANE_SCAN_BASE + 6*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  pcs_lane u_lane7 (
    .core_clk(region_clk[7]),
    .lane_rst_n(region_reset_n[7]),
    .rx_clk(rx_clk[7]),
    .rx_rst_n(rx_rst_n[7]),
    .rx_data(rx_data[7]),
    .tx_clk(tx_clk[7]),
    .tx_rst_n(tx_rst_n[7]),
    .tx_data(tx_data[7]),
    .tx_quiet(tx_quiet[7]),
    .gate_rx_enable(gate_rx_enable),
    .gate_tx_enable(gate_tx_enable),
    .lane_rx_data(lane_rx_data[7]),
    .lane_rx_valid(lane_rx_valid[7]),
    .lane_rx_marker(lane_rx_marker[7]),
    .lane_rx_type(lane_rx_type[7]),
    .lane_rx_count(lane_rx_count[7]),
    .lane_rx_count_ok(lane_rx_count_ok[7]),
    .lane_rx_locked(lane_rx_locked[7]),
    .lane_rehunt(staged_rehunt[7]),
    .lane_fast_hunt(staged_fast_hunt[7]),
    .lane_tx_data(lane_tx_data[7*WORD_BITS +: WORD_BITS]),
    .lane_tx_valid(lane_tx_valid[7]),
    .lane_tx_ready(lane_tx_ready[7]),
    .lane_tx_start(lane_tx_start[7]),
    .lane_tx_own(lane_tx_own[7]),
    .lane_tx_lpi(staged_tx_lpi[7]),
    .lane_tx_refresh(staged_tx_refresh[7]),
    .lane_tx_quiet(lane_tx_quiet[7]),
    .lane_rx_reset(lane_rx_reset[7]),
    .lane_tx_reset(lane_tx_reset[7]),
    .cfg_req(staged_cfg_req[7]),
    .cfg_write(staged_cfg_write[7]),
    .cfg_addr(staged_cfg_addr[7]),
    .cfg_wdata(staged_cfg_wdata[7]),
    .cfg_ack(lane_cfg_ack[7]),
    .cfg_rdata(lane_cfg_rdata[7*32 +: 32]),
    .scan_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[LANE_SCAN_BASE + 7*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out(scan_out[LANE_SCAN_BASE + 7*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  // receive datapath: deskew buffers, one per lane column
  for (genvar n = 0; n < LANES; n++) begin : g_deskew
    deskew_lane u_deskew_lane (
      .clk(region_clk[GATE_DESKEW]),
      .rst_n(region_reset_n[GATE_DESKEW]),
      .rx_run(rx_run),
      .lane_rx_data(lane_rx_data[n]),
      .lane_rx_valid(lane_rx_valid[n]),
      .lane_rx_marker(lane_rx_marker[n]),
      .lane_rx_type(lane_rx_type[n]),
      .lane_rx_count(lane_rx_count[n]),
      .lane_rx_count_ok(lane_rx_count_ok[n]),
      .lane_rx_locked(lane_rx_locked[n]),
      .locked(deskew_locked[n]),
      .newest_count(newest_count[n]),
      .previous_count(previous_count[n]),
      .newest_refresh(lane_newest_refresh[n]),
      .match_newest(lane_match_newest[n]),
      .match_previous(lane_match_previous[n]),
      .release_newest(lane_release_newest[n]),
      .release_previous(lane_release_previous[n]),
      .age_newest(lane_age_newest[7*n +: 7]),
      .age_previous(lane_age_previous[7*n +: 7]),
      .fill(lane_fill[8*n +: 8]),
      .sleep_next_block(lane_sleep_next_block[n]),
      .sleep_marker(lane_sleep_marker[n]),
      .rapid_marker(lane_rapid_marker[n]),
      .row_ready_one(lane_row_ready_one[n]),
      .row_ready_two(lane_row_ready_two[n]),
      .row_stop_now(lane_row_stop_now[n]),
      .row_stop_next(lane_row_stop_next[n]),
      .overrun(lane_overrun[n]),
      .candidate_newest(candidate_newest),
      .candidate_previous(candidate_previous),
      .pair_capture(pair_capture),
      .pair_count(pair_count),
      .base_advance(base_advance),
      .check_read(check_read),
      .check_word_low(check_word_low),
      .check_word_high(check_word_high),
      .release_load(release_load),
      .row_read(row_read),
      .read_data(rx_read_data[n*WORD_BITS +: WORD_BITS])
    );
  end

  // lane 0 gives the reference marker counts for pairing
  assign reference_newest_count = newest_count[0];
  assign reference_previous_count = previous_count[0];

  deskew_control u_deskew_control (
    .clk(region_clk[GATE_DESKEW]),
    .rst_n(region_reset_n[GATE_DESKEW]),
    .rx_run(rx_run),
    .lane_locked(deskew_locked),
    .reference_newest_count(reference_newest_count),
    .reference_previous_count(reference_previous_count),
    .lane_newest_refresh(lane_newest_refresh),
    .lane_match_newest(lane_match_newest),
    .lane_match_previous(lane_match_previous),
    .lane_release_newest(lane_release_newest),
    .lane_release_previous(lane_release_previous),
    .lane_age_newest(lane_age_newest),
    .lane_age_previous(lane_age_previous),
    .lane_fill(lane_fill),
    .lane_sleep_next_block(lane_sleep_next_block),
    .lane_row_ready_one(lane_row_ready_one),
    .lane_row_ready_two(lane_row_ready_two),
    .lane_row_stop_now(lane_row_stop_now),
    .lane_row_stop_next(lane_row_stop_next),
    .lane_overrun(lane_overrun),
    .candidate_newest(candidate_newest),
    .candidate_previous(candidate_previous),
    .pair_capture(pair_capture),
    .pair_count(pair_count),
    .base_advance(base_advance),
    .check_read(check_read),
    .check_word_low(check_word_low),
    .check_word_high(check_word_high),
    .release_load(release_load),
    .row_read(row_read),
    .check_rotate(check_rotate),
    .check_first(check_first),
    .check_last(check_last),
    .check_done(check_done),
    .check_pass(check_pass),
    .release_active(release_active),
    .rx_checking(rx_checking),
    .rx_refresh_seen(rx_refresh_seen),
    .rx_sleep_done(rx_sleep_done),
    .rx_skew_error(rx_skew_error),
    .rx_check_failed(rx_check_failed),
    .rx_check_passed(rx_check_passed),
    .rx_rehunt(rx_rehunt),
    .rx_lock_lost(rx_lock_lost),
    .rx_skew_words(rx_skew_words)
  );

  // codeword check and north output
  codeword_check u_codeword_check (
    .clk(region_clk[GATE_CHECK]),
    .rst_n(region_reset_n[GATE_CHECK]),
    .read_data(rx_read_data),
    .check_read(check_read),
    .check_rotate(check_rotate),
    .check_first(check_first),
    .check_last(check_last),
    .check_done(check_done),
    .check_pass(check_pass)
  );

  north_rx u_north_rx (
    .clk(region_clk[GATE_CHECK]),
    .rst_n(region_reset_n[GATE_CHECK]),
    .rx_run(rx_run),
    .read_data(rx_read_data),
    .row_read(row_read),
    .release_active(release_active),
    .fec_rx_data(fec_rx_data),
    .fec_rx_valid(fec_rx_valid),
    .fec_rx_start(fec_rx_start),
    .fec_rx_lpi(fec_rx_lpi),
    .rx_released(rx_released)
  );

endmodule
