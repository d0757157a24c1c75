module isonoe_pcs_tb;
  import isonoe_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real LANE_PERIOD = 1.20471;
  localparam real MGMT_PERIOD = 10.0;

  // clocks and resets
  real core_period = 0.94118;
  bit core_clk = 1'b0;
  bit mgmt_clk = 1'b0;
  bit [LANES-1:0] rx_clk = '0;
  bit [LANES-1:0] tx_clk = '0;
  bit mgmt_run = 1'b1;
  real mgmt_stretch = 0.0;
  bit [LANES-1:0] rx_run = '1;
  real rx_phase [LANES];
  real tx_phase [LANES];
  real tx_period [LANES] = '{default: LANE_PERIOD};
  real tx_stretch [LANES] = '{default: 0.0};
  bit clocks_go = 1'b0;

  bit core_rst_n = 1'b1;
  bit mgmt_rst_n = 1'b1;
  bit [LANES-1:0] rx_rst_n = '1;
  bit [LANES-1:0] tx_rst_n = '1;

  // checks start once every reset has acted
  bit checking = 1'b0;

  // south edge
  word_t rx_data [LANES];
  bit [LANES-1:0] rx_detect = '0;
  logic [WORD_BITS-1:0] tx_data [LANES];
  logic [LANES-1:0] tx_quiet;

  // north edge
  logic [LANES*WORD_BITS-1:0] fec_rx_data;
  logic fec_rx_valid;
  logic fec_rx_start;
  logic fec_rx_lpi;
  bit [LANES*WORD_BITS-1:0] fec_tx_data;
  bit fec_tx_valid = 1'b0;
  logic fec_tx_start;
  logic fec_tx_ready;
  bit fec_tx_lpi = 1'b1;

  // register port
  bit reg_req = 1'b0;
  bit reg_write = 1'b0;
  bit [11:0] reg_addr = '0;
  bit [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_error;

  logic [isonoe_pkg::SCAN_CHAINS-1:0] scan_out;

  isonoe_pcs dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx0_clk(rx_clk[0]),
    .rx0_rst_n(rx_rst_n[0]),
    .rx0_data(rx_data[0]),
    .rx0_detect(rx_detect[0]),
    .tx0_clk(tx_clk[0]),
    .tx0_rst_n(tx_rst_n[0]),
    .tx0_data(tx_data[0]),
    .tx0_quiet(tx_quiet[0]),
    .rx1_clk(rx_clk[1]),
    .rx1_rst_n(rx_rst_n[1]),
    .rx1_data(rx_data[1]),
    .rx1_detect(rx_detect[1]),
    .tx1_clk(tx_clk[1]),
    .tx1_rst_n(tx_rst_n[1]),
    .tx1_data(tx_data[1]),
    .tx1_quiet(tx_quiet[1]),
    .rx2_clk(rx_clk[2]),
    .rx2_rst_n(rx_rst_n[2]),
    .rx2_data(rx_data[2]),
    .rx2_detect(rx_detect[2]),
    .tx2_clk(tx_clk[2]),
    .tx2_rst_n(tx_rst_n[2]),
    .tx2_data(tx_data[2]),
    .tx2_quiet(tx_quiet[2]),
    .rx3_clk(rx_clk[3]),
    .rx3_rst_n(rx_rst_n[3]),
    .rx3_data(rx_data[3]),
    .rx3_detect(rx_detect[3]),
    .tx3_clk(tx_clk[3]),
    .tx3_rst_n(tx_rst_n[3]),
    .tx3_data(tx_data[3]),
    .tx3_quiet(tx_quiet[3]),
    .rx4_clk(rx_clk[4]),
    .rx4_rst_n(rx_rst_n[4]),
    .rx4_data(rx_data[4]),
    .rx4_detect(rx_detect[4]),
    .tx4_clk(tx_clk[4]),
    .tx4_rst_n(tx_rst_n[4]),
    .tx4_data(tx_data[4]),
    .tx4_quiet(tx_quiet[4]),
    .rx5_clk(rx_clk[5]),
    .rx5_rst_n(rx_rst_n[5]),
    .rx5_data(rx_data[5]),
    .rx5_detect(rx_detect[5]),
    .tx5_clk(tx_clk[5]),
    .tx5_rst_n(tx_rst_n[5]),
    .tx5_data(tx_data[5]),
    .tx5_quiet(tx_quiet[5]),
    .rx6_clk(rx_clk[6]),
    .rx6_rst_n(rx_rst_n[6]),
    .rx6_data(rx_data[6]),
    .rx6_detect(rx_detect[6]),
    .tx6_clk(tx_clk[6]),
    .tx6_rst_n(tx_rst_n[6]),
    .tx6_data(tx_data[6]),
    .tx6_quiet(tx_quiet[6]),
    .rx7_clk(rx_clk[7]),
    .rx7_rst_n(rx_rst_n[7]),
    .rx7_data(rx_data[7]),
    .rx7_detect(rx_detect[7]),
    .tx7_clk(tx_clk[7]),
    .tx7_rst_n(tx_rst_n[7]),
    .tx7_data(tx_data[7]),
    .tx7_quiet(tx_quiet[7]),
    .fec_rx_data(fec_rx_data),
    .fec_rx_valid(fec_rx_valid),
    .fec_rx_start(fec_rx_start),
    .fec_rx_lpi(fec_rx_lpi),
    .fec_tx_data(fec_tx_data),
    .fec_tx_valid(fec_tx_valid),
    .fec_tx_start(fec_tx_start),
    .fec_tx_ready(fec_tx_ready),
    .fec_tx_lpi(fec_tx_lpi),
    .mgmt_clk(mgmt_clk),
    .mgmt_rst_n(mgmt_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // clock generators, each edge placed from its own start so no rounding accumulates
  initial begin
    realtime next;
    wait (clocks_go);
    next = 0.2;
    forever begin
      #(next - $realtime);
      core_clk = 1'b1;
      next += core_period / 2.0;
      #(next - $realtime);
      core_clk = 1'b0;
      next += core_period / 2.0;
    end
  end

  initial begin
    realtime next;
    wait (clocks_go);
    next = 1.3;
    forever begin
      #(next - $realtime);
      if (mgmt_run) begin
        mgmt_clk = 1'b1;
      end
      next += MGMT_PERIOD / 2.0;
      #(next - $realtime);
      mgmt_clk = 1'b0;
      next += MGMT_PERIOD / 2.0 + mgmt_stretch;
      mgmt_stretch = 0.0;
    end
  end

  for (genvar n = 0; n < LANES; n++) begin : g_lane_clocks
    initial begin
      realtime next;
      wait (clocks_go);
      next = rx_phase[n];
      forever begin
        #(next - $realtime);
        if (rx_run[n]) begin
          rx_clk[n] = 1'b1;
        end
        next += LANE_PERIOD / 2.0;
        #(next - $realtime);
        rx_clk[n] = 1'b0;
        next += LANE_PERIOD / 2.0;
      end
    end

    initial begin
      realtime next;
      wait (clocks_go);
      next = tx_phase[n];
      forever begin
        #(next - $realtime);
        tx_clk[n] = 1'b1;
        next += tx_period[n] / 2.0;
        #(next - $realtime);
        tx_clk[n] = 1'b0;
        next += tx_period[n] / 2.0 + tx_stretch[n];
        tx_stretch[n] = 0.0;
      end
    end
  end

  // far end and line
  far_end far;
  int offset [LANES];
  int delay [LANES];
  realtime wake_start;
  bit wake_measuring = 1'b0;
  bit measure_wakes = 1'b1;
  real wake_times [$];
  real wake_bounds [$];
  int wake_extra_periods = 0;
  realtime marker_sent [LANES];
  bit [7:0] marker_count [LANES];
  event marker_driven [LANES];

  for (genvar n = 0; n < LANES; n++) begin : g_line
    always @(negedge rx_clk[n]) begin
      if (far != null) begin
        automatic longint index = longint'($floor(($realtime - rx_phase[n]) / LANE_PERIOD)) - delay[n];
        automatic bit active = far.lane_active(index);
        rx_data[n] = channel_word(far.lane_word(n, index), far.lane_word(n, index - 1), offset[n]);
        if (index >= 0 && far.line_at(index).marker) begin
          marker_sent[n] = $realtime;
          marker_count[n] = far.line_at(index).words[n][23:16];
          -> marker_driven[n];
        end
        if (active && !rx_detect[n] && rx_detect == '0) begin
          wake_start = $realtime;
          wake_measuring = measure_wakes;
        end
        rx_detect[n] = active;
        if (rx_detect == '0) begin
          wake_measuring = 1'b0;
        end
      end
    end
  end

  // north receive checks
  north_scoreboard board;

  // payload rate over whole marker periods: transfer i is timed against transfer i + 21,760, which left the
  // line exactly one normal-marker period (21,761 lane words) later, and the differences are averaged over
  // many transfers so that the core clock's quantization of each end cancels
  localparam int PERIOD_TRANSFERS = NORMAL_PERIOD_WORDS - 1;
  localparam int RATE_PAIRS = 1024;

  class rate_meter;
    realtime starts [RATE_PAIRS];
    longint transfers;
    real period_sum;
    int pairs;

    function void sample();
      if (transfers < RATE_PAIRS) begin
        starts[transfers] = $realtime;
      end else if (transfers >= PERIOD_TRANSFERS && transfers < PERIOD_TRANSFERS + RATE_PAIRS) begin
        period_sum += $realtime - starts[transfers - PERIOD_TRANSFERS];
        pairs++;
      end
      transfers++;
    endfunction

    function bit done();
      return pairs == RATE_PAIRS;
    endfunction

    function real gbps();
      return real'(PERIOD_TRANSFERS) * real'(LANES * WORD_BITS) * real'(pairs) / period_sum;
    endfunction
  endclass

  bit rate_window = 1'b0;
  rate_meter rx_rate = new();
  rate_meter tx_rate = new();

  always @(negedge core_clk) begin
    if (checking) begin
      board.sample(fec_rx_valid === 1'b1, fec_rx_start === 1'b1, fec_rx_lpi !== 1'b0, fec_rx_data);
    end
    if (fec_rx_valid === 1'b1 && wake_measuring) begin
      wake_times.push_back($realtime - wake_start);
      wake_bounds.push_back(wake_bound_ns(offset, delay, core_period, LANE_PERIOD, wake_extra_periods));
      wake_measuring = 1'b0;
    end
    if (rate_window && fec_rx_valid === 1'b1 && board.releasing && far.rows[board.position].block >= RAPID_WAKE_BLOCKS) begin
      rx_rate.sample();
    end
  end

  // neighbor on the transmit side
  tx_lane_checker tx_check [LANES];
  bit neighbor_taken = 1'b1;
  bit neighbor_gap = 1'b0;
  bit [31:0] neighbor_random = 32'h2468_ACE1;
  longint tx_transfers = 0;

  always @(negedge core_clk) begin
    if (neighbor_taken) begin
      for (int i = 0; i < LANES * WORD_BITS / 32; i++) begin
        fec_tx_data[32 * i +: 32] = next_random(neighbor_random);
      end
      neighbor_taken = 1'b0;
    end
    fec_tx_valid = !neighbor_gap;
    if (checking && fec_tx_start === 1'b1 && fec_tx_ready !== 1'b1) begin
      fail("fec_tx_start without fec_tx_ready");
    end
    if (checking && fec_tx_ready === 1'b1) begin
      for (int n = 0; n < LANES; n++) begin
        if (tx_check[n] != null) begin
          tx_check[n].push(fec_tx_valid ? fec_tx_data[WORD_BITS * n +: WORD_BITS] : '0, fec_tx_start === 1'b1);
        end
      end
      neighbor_taken = fec_tx_valid;
      neighbor_gap = 1'b0;
      tx_transfers++;
      if (rate_window) begin
        tx_rate.sample();
      end
    end
  end

  // core edges, and the last edge before every transmit lane was quiet
  localparam int REFRESH_END_CYCLES = 162;
  longint core_cycles = 0;
  longint tx_quiet_cycle = 0;
  bit tx_all_quiet = 1'b0;

  always @(posedge core_clk) begin
    core_cycles++;
  end

  always @(tx_quiet) begin
    if (tx_quiet === '1 && !tx_all_quiet) begin
      tx_quiet_cycle = core_cycles;
    end
    tx_all_quiet = tx_quiet === '1;
  end

  // transmit FIFO entries read since the lane's reset: every word sent outside quiet and each quiet entry
  longint tx_entries [LANES] = '{default: 0};
  bit [LANES-1:0] tx_was_quiet = '1;

  for (genvar n = 0; n < LANES; n++) begin : g_tx_check
    always @(negedge tx_clk[n]) begin
      if (checking) begin
        tx_check[n].sample(tx_data[n], tx_quiet[n] !== 1'b0);
      end
      if (!tx_rst_n[n]) begin
        tx_entries[n] = 0;
      end else if (tx_quiet[n] === 1'b0 || !tx_was_quiet[n]) begin
        tx_entries[n]++;
      end
      tx_was_quiet[n] = tx_quiet[n] !== 1'b0;
    end
  end

  // no port takes a transfer while the logic behind it is in reset
  int core_reset_cycles = 0;
  int mgmt_reset_cycles = 0;
  int tx_reset_cycles [LANES] = '{default: 0};

  always @(negedge core_clk) begin
    core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;
    if (checking && core_reset_cycles > 4 && (fec_rx_valid !== 1'b0 || fec_rx_lpi !== 1'b1 || fec_tx_ready !== 1'b0)) begin
      fail($sformatf("core reset: fec_rx_valid %b fec_rx_lpi %b fec_tx_ready %b", fec_rx_valid, fec_rx_lpi, fec_tx_ready));
    end
  end

  always @(negedge mgmt_clk) begin
    mgmt_reset_cycles = mgmt_rst_n ? 0 : mgmt_reset_cycles + 1;
    if (checking && mgmt_reset_cycles > 1 && reg_ack !== 1'b0) begin
      fail("mgmt reset: reg_ack");
    end
  end

  for (genvar n = 0; n < LANES; n++) begin : g_tx_reset
    always @(negedge tx_clk[n]) begin
      tx_reset_cycles[n] = tx_rst_n[n] ? 0 : tx_reset_cycles[n] + 1;
      if (checking && tx_reset_cycles[n] > 2 && (tx_quiet[n] !== 1'b1 || tx_data[n] !== '0)) begin
        fail($sformatf("tx%0d reset: tx_quiet %b, data %h", n, tx_quiet[n], tx_data[n]));
      end
    end
  end

  // register port
  register_model registers;
  bit reg_busy = 1'b0;
  int last_answer_cycles = 0;

  always @(negedge mgmt_clk) begin
    if (checking && reg_ack === 1'b1 && !reg_busy) begin
      fail("reg_ack without a request");
    end
  end

  task automatic reg_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error, input int limit = 100);
    int cycles = 0;

    // one access at a time when two threads of a run use the port
    while (reg_busy) begin
      @(negedge mgmt_clk);
    end
    reg_busy = 1'b1;
    @(negedge mgmt_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    forever begin
      @(negedge mgmt_clk);
      cycles++;
      if (reg_ack === 1'b1) begin
        break;
      end
      if (cycles == limit) begin
        fail($sformatf("no reg_ack within %0d mgmt cycles for address %h", limit, address));
        break;
      end
    end
    read_data = reg_rdata;
    error = reg_error === 1'b1;
    last_answer_cycles = cycles;
    if (error && reg_rdata !== '0) begin
      fail($sformatf("reg_rdata %h with reg_error at %h", reg_rdata, address));
    end
    reg_req = 1'b0;
    @(negedge mgmt_clk);
    reg_busy = 1'b0;
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] value);
    bit error;
    reg_access(1'b0, address, '0, value, error);
    if (error) begin
      fail($sformatf("read of %h ended with reg_error", address));
    end
  endtask

  task automatic reg_write_checked(input bit [11:0] address, input bit [31:0] value);
    bit [31:0] ignored;
    bit error;
    reg_access(1'b1, address, value, ignored, error);
    if (error) begin
      fail($sformatf("write of %h ended with reg_error", address));
    end
    registers.write(address, value);
  endtask

  // after a reset the port answers reg_error until the hold handshakes have ended
  task automatic wait_port_ready(input int limit_cycles, input string what);
    bit [31:0] value;
    bit error = 1'b1;
    realtime start = $realtime;
    while (error && $realtime - start < limit_cycles * MGMT_PERIOD) begin
      reg_access(1'b0, REG_ID, '0, value, error);
    end
    if (error) begin
      fail($sformatf("%s: the register port still answers reg_error after %0d mgmt cycles", what, limit_cycles));
    end else if (value != ID_VALUE) begin
      fail($sformatf("%s: ID reads %h", what, value));
    end
  endtask

  task automatic expect_register(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask = '1);
    bit [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
    end
  endtask

  task automatic expect_model_register(input bit [11:0] address);
    bit [31:0] expected;
    if (registers.predict(address, expected)) begin
      expect_register(address, expected);
    end
  endtask

  task automatic expect_events(input bit [31:0] set_bits, input bit [31:0] clear_bits);
    bit [31:0] value;
    reg_read(REG_EVENTS, value);
    if ((value & set_bits) != set_bits || (value & clear_bits) != 0) begin
      fail($sformatf("EVENTS reads %h, expected bits %h set and %h clear", value, set_bits, clear_bits));
    end
  endtask

  task automatic clear_events();
    reg_write_checked(REG_EVENTS, 32'hFF);
  endtask

  task automatic expect_offsets();
    bit [31:0] value;
    for (int n = 0; n < LANES; n++) begin
      reg_read(lane_register(n, LANE_STATUS), value);
      if (!value[0] || lane_status_offset(value) != offset[n]) begin
        fail($sformatf("lane %0d status %h: locked %0d at offset %0d, the line has offset %0d", n, value, value[0],
                       lane_status_offset(value), offset[n]));
      end
    end
  endtask

  task automatic expect_state(input rx_state_t rx, input tx_state_t tx, input bit check_tx = 1'b1);
    bit [31:0] value;
    reg_read(REG_STATUS, value);
    if (status_rx_state(value) != rx || (check_tx && status_tx_state(value) != tx)) begin
      fail($sformatf("STATUS %h: receive %0d transmit %0d, expected %0d and %0d", value, value[2:0], value[5:4], rx, tx));
    end
  endtask

  // waits
  task automatic wait_ns(real time_ns);
    #(time_ns);
  endtask

  task automatic wait_release(input real limit_ns, input string what);
    realtime start = $realtime;
    while (!board.releasing && $realtime - start < limit_ns) begin
      @(negedge core_clk);
    end
    if (!board.releasing) begin
      fail($sformatf("%s: no release within %0.0f ns", what, limit_ns));
    end
  endtask

  task automatic wait_release_end(input real limit_ns, input string what);
    realtime start = $realtime;
    while (board.releasing && $realtime - start < limit_ns) begin
      @(negedge core_clk);
    end
    if (board.releasing) begin
      fail($sformatf("%s: the output did not stop within %0.0f ns", what, limit_ns));
    end
  endtask

  task automatic expect_no_release(input real time_ns, input string what);
    realtime start = $realtime;
    while ($realtime - start < time_ns) begin
      @(negedge core_clk);
      if (fec_rx_valid === 1'b1) begin
        fail($sformatf("%s: data released", what));
        break;
      end
      if (fec_rx_lpi !== 1'b1) begin
        fail($sformatf("%s: fec_rx_lpi low", what));
        break;
      end
    end
  endtask

  task automatic wait_far_quiet(input real limit_ns);
    realtime start = $realtime;
    while (rx_detect != '0 && $realtime - start < limit_ns) begin
      @(negedge core_clk);
    end
    if (rx_detect != '0) begin
      fail("far end did not go quiet");
    end
  endtask

  task automatic wait_tx_quiet(input real limit_ns);
    realtime start = $realtime;
    while (tx_quiet !== '1 && $realtime - start < limit_ns) begin
      @(negedge core_clk);
    end
    if (tx_quiet !== '1) begin
      fail($sformatf("transmit lanes not quiet within %0.0f ns (%b)", limit_ns, tx_quiet));
    end
  endtask

  function automatic bit transmit_in_data();
    for (int n = 0; n < LANES; n++) begin
      if (tx_check[n].markers_seen <= RAPID_WAKE_BLOCKS) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // line set-ups
  task automatic set_line(input int offsets [LANES], input int delays [LANES]);
    offset = offsets;
    delay = delays;
  endtask

  // tx clock phases, which tests/tx_levels moves by plusargs
  real tx_phase_base = 0.52;
  real tx_phase_step = 0.113;

  function automatic void distinct_phases();
    for (int n = 0; n < LANES; n++) begin
      rx_phase[n] = 0.31 + 0.137 * n;
      tx_phase[n] = tx_phase_base + tx_phase_step * n;
    end
  endfunction

  function automatic void same_phases();
    for (int n = 0; n < LANES; n++) begin
      rx_phase[n] = 0.4;
      tx_phase[n] = 0.52 + 0.113 * n;
    end
  endfunction

  // start and end of a run
  string test_name;
  real watchdog_ns = 20000.0;
  bit print_wake = 1'b1;

  // the reset pins fall after time 0, so the reset synchronizers see an edge even where a clock is held off
  task automatic power_up(input bit hold_mgmt = 1'b0, input int hold_rx = -1);
    #0.1;
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    rx_rst_n = '0;
    tx_rst_n = '0;
    mgmt_run = !hold_mgmt;
    if (hold_rx >= 0) begin
      rx_run[hold_rx] = 1'b0;
    end
    clocks_go = 1'b1;
    #20;
    core_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    rx_rst_n = '1;
    tx_rst_n = '1;
    checking = 1'b1;
    if (!hold_mgmt) begin
      wait_port_ready(80, "power-up");
    end
  endtask

  task automatic finish_run();
    real worst = 0.0;

    // a quiet transmitter holds no word that it took from the neighbor
    if (tx_quiet === '1) begin
      for (int n = 0; n < LANES; n++) begin
        if (tx_check[n].expected.size() != 0 && tx_check[n].state == TX_QUIET) begin
          fail($sformatf("transmit lane %0d took %0d words from the neighbor that it never sent", n, tx_check[n].expected.size()));
        end
      end
    end
    for (int n = 1; n < LANES; n++) begin
      if (tx_check[n].count_known && tx_check[0].count_known && tx_check[n].markers_seen == tx_check[0].markers_seen &&
          tx_check[n].count != tx_check[0].count) begin
        fail($sformatf("transmit lane %0d marker count %0d, lane 0 %0d", n, tx_check[n].count, tx_check[0].count));
      end
    end

    if (print_wake && wake_times.size() > 0) begin
      foreach (wake_times[i]) begin
        if (wake_times[i] > worst) begin
          worst = wake_times[i];
        end
        $display("wake %0d: %0.1f ns, at most %0.1f ns by the hunt groups and skew in use", i, wake_times[i], wake_bounds[i]);
        if (wake_times[i] > wake_bounds[i]) begin
          fail($sformatf("wake %0d took %0.1f ns, longer than its hunt groups and skew allow (%0.1f ns)", i,
                         wake_times[i], wake_bounds[i]));
        end
      end
      $display("FIGURE wake_ns %0.1f", worst);
      if (worst >= 2000.0) begin
        fail($sformatf("wake took %0.1f ns", worst));
      end
    end
    $display("%s: %0d north beats in %0d releases, %0d transmit words, %0d failures", test_name,
             board.beats, board.episodes, tx_transfers, failures);
    $display("transmit lane 0: %0d markers, %0d wakes, %0d refresh blocks, %0d sleeps, %0d quiet entries",
             tx_check[0].markers_seen, tx_check[0].wake_starts, tx_check[0].refresh_blocks, tx_check[0].sleep_markers,
             tx_check[0].quiet_entries);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  endtask

  initial begin
    wait (clocks_go);
    #(watchdog_ns);
    fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
    finish_run();
  end

  // The transmit rate pairs are timed exactly one normal-marker period apart only if both ends meet the
  // same tx and core clock phases. At the line period the core-to-tx ratio of 32/25 and the 85-word block
  // leave the two ends in different phase classes, which 1,024 pairs do not average out (up to 0.014 Gb/s
  // either way). The tx clocks are therefore set, by about 150 ppm, to a period of a whole number of core
  // cycles, counted in steps after which the core edges repeat at the time precision. The transmit rate is
  // scaled back to the line period.
  task automatic rate_tx_clocks();
    int repeat_cycles = 0;
    real cycles;
    for (int m = 1; m <= 1000 && repeat_cycles == 0; m++) begin
      if ((m * core_period * 1000.0 - $floor(m * core_period * 1000.0 + 0.5)) ** 2 < 1.0e-12) begin
        repeat_cycles = m;
      end
    end
    if (repeat_cycles == 0) begin
      fail($sformatf("workload: no whole-picosecond repeat of the core period %0.5f ns within 1000 cycles", core_period));
      repeat_cycles = 1;
    end
    cycles = repeat_cycles * $floor(NORMAL_PERIOD_WORDS * LANE_PERIOD / core_period / repeat_cycles + 0.5);
    for (int n = 0; n < LANES; n++) begin
      tx_period[n] = cycles * core_period / NORMAL_PERIOD_WORDS;
    end
  endtask

  // sustained line rate both ways
  task automatic test_workload();
    real rx_gbps;
    real tx_gbps;
    distinct_phases();
    rate_tx_clocks();
    set_line('{5, 27, 44, 63, 70, 93, 101, 126}, '{0, 3, 1, 6, 2, 0, 5, 4});
    fec_tx_lpi = 1'b0;
    power_up();
    wait_ns(30);
    far.request_wake();
    wait_release(2000, "workload wake");

    // data mode on both sides: the far end after 24 rapid blocks, the transmitter after its own
    wait_ns(RAPID_WAKE_BLOCKS * RAPID_PERIOD_WORDS * LANE_PERIOD - 1000);
    while (!transmit_in_data()) begin
      @(negedge core_clk);
    end
    wait_ns(150);
    $display("FIGURE load_from_ns %0.1f", $realtime);
    rate_window = 1'b1;
    fork
      begin
        expect_state(RX_DATA, TX_STATE_DATA);
        expect_offsets();
        expect_events('0, 32'hFF);
      end
      wait_ns(3000);
    join
    $display("FIGURE load_to_ns %0.1f", $realtime);

    // the rate window goes on for a whole normal-marker period in both directions
    begin
      realtime start = $realtime;
      while (!(rx_rate.done() && tx_rate.done()) && $realtime - start < 30000) begin
        @(negedge core_clk);
      end
    end
    rate_window = 1'b0;
    if (!(rx_rate.done() && tx_rate.done())) begin
      fail($sformatf("workload: %0d receive and %0d transmit transfers in the rate window", rx_rate.transfers, tx_rate.transfers));
    end
    rx_gbps = rx_rate.gbps();
    tx_gbps = tx_rate.gbps() * tx_period[0] / LANE_PERIOD;
    $display("FIGURE rx_gbps %0.2f", rx_gbps);
    $display("FIGURE tx_gbps %0.2f", tx_gbps);
    $display("payload rates %0.4f and %0.4f Gb/s against %0.4f Gb/s on the line", rx_gbps, tx_gbps, data_mode_gbps(LANE_PERIOD));
    if ((rx_gbps - data_mode_gbps(LANE_PERIOD)) ** 2 > 0.005 ** 2 || (tx_gbps - data_mode_gbps(LANE_PERIOD)) ** 2 > 0.005 ** 2) begin
      fail($sformatf("workload: the payload rates differ from the data-mode rate of %0.4f Gb/s", data_mode_gbps(LANE_PERIOD)));
    end
    if (!board.releasing) begin
      fail("workload: release ended");
    end
    for (int n = 0; n < LANES; n++) begin
      if (tx_check[n].data_words < 1000) begin
        fail($sformatf("workload: transmit lane %0d sent only %0d data words", n, tx_check[n].data_words));
      end
    end

    // sleep from data mode in both directions
    far.request_sleep();
    fec_tx_lpi = 1'b1;
    wait_release_end(500, "sleep from data mode");
    if (!board.ended_by_sleep) begin
      fail("workload: output did not end at the sleep marker");
    end
    wait_tx_quiet(500);
    for (int n = 0; n < LANES; n++) begin
      expect_register(lane_register(n, LANE_TX_COUNTS), 32'h0);
    end
  endtask

  // all lanes quiet after reset
  task automatic test_quiet();
    realtime start;
    distinct_phases();
    set_line('{0, 0, 0, 0, 0, 0, 0, 0}, '{0, 0, 0, 0, 0, 0, 0, 0});
    fec_tx_lpi = 1'b1;
    power_up();
    wait_ns(300);
    expect_state(RX_QUIET, TX_STATE_QUIET);
    expect_register(REG_ID, ID_VALUE);
    wait_ns(200);
    $display("FIGURE quiet_from_ns %0.1f", $realtime);
    start = $realtime;
    while ($realtime - start < 2000) begin
      @(negedge core_clk);
      if (fec_rx_valid !== 1'b0 || fec_rx_lpi !== 1'b1 || fec_tx_ready !== 1'b0 || tx_quiet !== '1) begin
        fail($sformatf("quiet: valid %b lpi %b ready %b tx_quiet %b", fec_rx_valid, fec_rx_lpi, fec_tx_ready, tx_quiet));
        break;
      end
      for (int n = 0; n < LANES; n++) begin
        if (tx_data[n] !== '0) begin
          fail($sformatf("quiet: lane %0d sends %h", n, tx_data[n]));
        end
      end
    end
    $display("FIGURE quiet_to_ns %0.1f", $realtime);

    // a detect of a few words ends while the gates open, and the receiver returns to quiet with no event
    far.request_wake();
    wait_ns(3);
    far.request_cut();
    wait_ns(150);
    expect_state(RX_QUIET, TX_STATE_QUIET);
    expect_events('0, 32'hFF);
  endtask

  // offsets in the last hunt group on every lane
  task automatic test_wake_group7();
    bit [31:0] value;
    distinct_phases();
    set_line('{112, 115, 118, 121, 124, 127, 113, 126}, '{0, 1, 2, 0, 3, 1, 0, 2});
    power_up();
    wait_ns(30);
    far.request_wake();
    wait_release(2000, "wake in the last group");
    fork
      begin
        bit [31:0] value;
        expect_offsets();
        reg_read(REG_WAKE_TIME, value);
        if (wake_times.size() != 1 || value[15:0] * core_period > wake_times[0] + 5.0 ||
            value[15:0] * core_period < wake_times[0] - 40.0) begin
          fail($sformatf("WAKE_TIME reads %0d core cycles against a wake of %0.1f ns", value[15:0],
                         wake_times.size() > 0 ? wake_times[0] : 0.0));
        end
      end
      wait_ns(400);
    join
    far.request_sleep();
    wait_release_end(1000, "sleep after the last-group wake");
    if (!board.ended_by_sleep) begin
      fail("output did not end at the sleep marker");
    end
    wait_far_quiet(500);
    wait_ns(100);
    expect_state(RX_QUIET, TX_STATE_QUIET);

    // the closing drops every lock flag before the gates close, and each lane keeps its SLEEP marker
    reg_read(REG_STATUS, value);
    if (status_locked(value) != 8'h00 || status_detecting(value) != 8'h00) begin
      fail($sformatf("STATUS %h after a sleep: lanes locked %b, detecting %b", value, status_locked(value),
                     status_detecting(value)));
    end
    for (int n = 0; n < LANES; n++) begin
      expect_register(lane_register(n, LANE_STATUS), {far.count - 8'd1, 6'd0, KIND_SLEEP, 16'h0}, 32'hFF03_0001);
    end
    rx_group7_fast_lock();

    // sleeps before lanes 6 and 7, in group 7, have locked
    rx_wake_after_early_sleep(0, 300.0, '{5, 21, 38, 50, 63, 12, 117, 126}, 8'hC0, 8'h00);
    rx_wake_after_early_sleep(2, 0.0, '{5, 21, 38, 50, 63, 12, 117, 126}, 8'hC0, 8'h00);
    rx_wake_after_early_sleep(0, 950.0, '{5, 21, 38, 50, 63, 12, 117, 126}, 8'hC0, 8'hC0);

    // sleeps after one REFRESH or WAKE block, before any lane has locked
    rx_wake_after_early_sleep(1, 0.0, '{40, 57, 70, 83, 94, 100, 117, 126}, 8'hFF, 8'h00);
    rx_wake_after_early_sleep(0, 0.0, '{126, 101, 35, 64, 112, 47, 80, 121}, 8'hFF, 8'h00);
  endtask

  // lanes 0 to 3 lock in group 0, lanes 4 to 7 in group 7 and lag by 61 words (71% of the marker period)
  task automatic test_wake_groups();
    bit [31:0] value;
    distinct_phases();
    set_line('{2, 9, 0, 15, 112, 120, 127, 117}, '{0, 0, 0, 0, 61, 61, 61, 61});
    power_up();
    wait_ns(30);
    far.request_wake();
    wait_release(2000, "wake with lanes in groups 0 and 7");
    expect_offsets();
    reg_read(REG_SKEW, value);
    if (value[6:0] + 1 < written_skew(line_skew(delay)) || value[6:0] > written_skew(line_skew(delay)) + 1) begin
      fail($sformatf("SKEW reads %0d, the lanes lag by %0d words", value[6:0], line_skew(delay)));
    end
    expect_events('0, 32'h7F);
    expect_state(RX_DATA, TX_STATE_QUIET);

    // lanes whose recovered clocks stop as their detects fall never see the closing's lane_rehunt, so
    // they alone show their locks in quiet
    far.request_sleep();
    fork
      begin
        wait (rx_detect[2] == 1'b0);
        rx_run[2] = 1'b0;
      end
      begin
        wait (rx_detect[6] == 1'b0);
        rx_run[6] = 1'b0;
      end
    join
    wait_far_quiet(1000);
    wait_ns(100);
    expect_state(RX_QUIET, TX_STATE_QUIET);
    reg_read(REG_STATUS, value);
    if (status_locked(value) != 8'h44) begin
      fail($sformatf("STATUS %h with rx2_clk and rx6_clk stopped at their detects: lanes locked %b, expected lanes 2 and 6",
                     value, status_locked(value)));
    end
    rx_run[2] = 1'b1;
    rx_run[6] = 1'b1;
    wait_ns(100);
    reg_read(REG_STATUS, value);
    if (status_locked(value) != 8'h44) begin
      fail($sformatf("STATUS %h in quiet after rx2_clk and rx6_clk restarted: lanes locked %b", value, status_locked(value)));
    end

    // an rx reset behind the closed rx gate still clears the lane's lock, because the gate is forced open
    // while the rx domain is in reset
    pulse(RESET_RX, 2, 5);
    wait_ns(100);
    reg_read(REG_STATUS, value);
    if (status_locked(value) != 8'h40) begin
      fail($sformatf("STATUS %h after an rx2 reset in quiet: lanes locked %b, expected lane 6 only", value,
                     status_locked(value)));
    end

    // the next wake clears lane 6's flag before the lane locks again
    far.request_wake();
    wait_release(2000, "wake after rx6_clk stopped in quiet");
    expect_offsets();
    expect_events('0, 32'h7F);
    rx_lost_clocks();

    // every lane in groups 1 to 7, where a slow pass that starts at group 0 misses the wake
    far.request_sleep();
    wait_release_end(1000, "sleep before the quiet upsets");
    wait_far_quiet(500);
    wait_ns(50);
    far.rapid_blocks = RAPID_WAKE_BLOCKS;
    set_line('{20, 45, 70, 95, 120, 33, 58, 83}, '{0, 20, 7, 13, 4, 17, 10, 2});
    far.request_wake();
    wait_release(2000, "wake before the quiet upsets");
    rx_wake_after_quiet_upset(4, 1'b0);
    rx_wake_after_quiet_upset(1, 1'b1);
  endtask

  // equal clock phases, so the lag is exact: 97 line words measure 96 and release, 98 measure 97
  task automatic test_skew_bound();
    bit [31:0] value;
    same_phases();
    set_line('{37, 37, 37, 37, 37, 37, 37, 37}, '{0, 0, 0, 0, 0, 0, 0, 97});
    power_up();
    wait_ns(30);
    far.request_wake();
    wait_release(2000, "wake at the accepted skew");
    reg_read(REG_SKEW, value);
    if (value[6:0] != written_skew(line_skew(delay)) || !skew_accepted(value[6:0])) begin
      fail($sformatf("SKEW reads %0d at a lag of %0d line words, expected %0d", value[6:0], line_skew(delay),
                     written_skew(line_skew(delay))));
    end
    expect_events('0, 32'h7F);
    far.request_sleep();
    wait_release_end(1000, "sleep at the accepted skew");
    wait_far_quiet(500);
    wait_ns(50);

    // one word beyond the bound
    delay[7] = 98;
    far.request_wake();
    wait_ns(900);
    expect_no_release(700, "skew of 97 words");
    expect_events(32'h2, 32'h0);
    reg_read(REG_SKEW, value);
    if (value[6:0] != written_skew(line_skew(delay)) || skew_accepted(value[6:0])) begin
      fail($sformatf("SKEW reads %0d at a lag of %0d line words, expected %0d", value[6:0], line_skew(delay),
                     written_skew(line_skew(delay))));
    end
    wake_measuring = 1'b0;
  endtask

  // marker errors within the tolerance and in the count field, and a failing first codeword
  task automatic test_bit_errors();
    bit [31:0] value;
    word_t mask;
    distinct_phases();
    set_line('{3, 20, 33, 47, 6, 29, 40, 14}, '{2, 0, 1, 3, 0, 2, 1, 0});

    mask = '0;
    mask[40] = 1'b1;
    mask[77] = 1'b1;
    mask[126] = 1'b1;
    far.add_rule(ERROR_MARKER, 2, 0, RAPID_WAKE_BLOCKS, 0, mask);
    mask = '0;
    mask[18] = 1'b1;
    far.add_rule(ERROR_MARKER, 5, 0, 3, 0, mask);
    far.add_rule(ERROR_MARKER, 5, 6, 6, 0, mask);
    mask = '0;
    mask[33] = 1'b1;
    mask[50] = 1'b1;
    mask[61] = 1'b1;
    mask[99] = 1'b1;
    mask[117] = 1'b1;
    far.add_rule(ERROR_MARKER, 6, 7, 7, 0, mask);
    mask = '0;
    mask[24] = 1'b1;
    mask[25] = 1'b1;
    far.add_rule(ERROR_MARKER, 1, 1, 2, 0, mask);

    // two ones in a type nibble leave the count unusable, so nothing pairs before block 7
    mask = '0;
    mask[26] = 1'b1;
    mask[27] = 1'b1;
    far.add_rule(ERROR_MARKER, 4, 3, 5, 0, mask);
    mask = '0;
    mask[28] = 1'b1;
    mask[31] = 1'b1;
    far.add_rule(ERROR_MARKER, 4, 6, 6, 0, mask);
    wake_extra_periods = 7;
    far.add_codeword_error(0, RAPID_WAKE_BLOCKS, 0, 13, 4);
    far.add_codeword_error(0, RAPID_WAKE_BLOCKS, 0, 200, 0);

    power_up();
    wait_ns(30);
    far.request_wake();
    wait_release(2000, "wake with bit errors");
    if (board.first_block < 8) begin
      fail($sformatf("release from block %0d, but no count before block 7 was usable on every lane", board.first_block));
    end
    expect_events(32'h4, 32'h7B);
    reg_read(REG_CHECKS, value);
    if (value[15:0] == 0 || value[31:16] == 0) begin
      fail($sformatf("CHECKS reads %h, expected passed and failed tries", value));
    end
    reg_read(lane_register(6, LANE_COUNTS), value);
    if (value[31:16] != 0) begin
      fail($sformatf("lane 6 lost lock on one marker beyond the tolerance (LANE_COUNTS %h)", value));
    end
    expect_offsets();
    rx_slow_pass_restart(3);
  endtask

  typedef enum int {
    RESET_CORE,
    RESET_MGMT,
    RESET_RX,
    RESET_TX
  } reset_pin_t;

  // lane -1 resets every lane of the domain
  task automatic assert_reset(input reset_pin_t pin, input int lane);
    case (pin)
      RESET_CORE: begin
        core_rst_n = 1'b0;
        registers.reset_core();
        for (int n = 0; n < LANES; n++) begin
          tx_check[n].resync();
        end
      end
      RESET_MGMT: mgmt_rst_n = 1'b0;
      RESET_RX: begin
        for (int n = 0; n < LANES; n++) begin
          if (lane < 0 || n == lane) begin
            rx_rst_n[n] = 1'b0;
          end
        end
      end
      RESET_TX: begin
        for (int n = 0; n < LANES; n++) begin
          if (lane < 0 || n == lane) begin
            tx_rst_n[n] = 1'b0;
            if (tx_quiet[n] !== 1'b1) begin
              tx_check[n].resync(1'b1);
            end
          end
        end
      end
    endcase
  endtask

  task automatic release_reset(input reset_pin_t pin, input int lane);
    case (pin)
      RESET_CORE: core_rst_n = 1'b1;
      RESET_MGMT: mgmt_rst_n = 1'b1;
      RESET_RX: rx_rst_n = '1;
      RESET_TX: tx_rst_n = '1;
    endcase
  endtask

  // a reset pin low for a while, released just before a mgmt falling edge, so the next access starts in the first cycle after
  task automatic pulse(input reset_pin_t pin, input int lane, input real width_ns);
    int cycles = int'($ceil((width_ns + 0.1) / MGMT_PERIOD));
    @(negedge mgmt_clk);
    #(cycles * MGMT_PERIOD - width_ns - 0.1);
    assert_reset(pin, lane);
    #(width_ns);
    release_reset(pin, lane);
  endtask

  // a core reset during an access ends it with reg_error unless the answer was already on its way;
  // a mgmt reset during an access ends it with no reg_ack at all
  task automatic access_cut_by_reset(input reset_pin_t pin, input bit [11:0] address, input bit [31:0] expected);
    int cycles = 0;
    reg_busy = 1'b1;
    @(negedge mgmt_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    repeat (2) @(negedge mgmt_clk);
    assert_reset(pin, 0);
    #25;
    release_reset(pin, 0);
    if (pin == RESET_MGMT) begin
      reg_req = 1'b0;
      @(negedge mgmt_clk);
      reg_busy = 1'b0;
      return;
    end
    while (reg_ack !== 1'b1 && cycles < 100) begin
      @(negedge mgmt_clk);
      cycles++;
    end
    if (reg_ack !== 1'b1) begin
      fail("core reset during an access: no reg_ack");
    end else if (reg_error !== 1'b1 && reg_rdata !== expected) begin
      fail($sformatf("core reset during an access: reg_error %b with %h, expected reg_error or %h", reg_error, reg_rdata,
                     expected));
    end
    reg_req = 1'b0;
    @(negedge mgmt_clk);
    reg_busy = 1'b0;
  endtask

  // an access in the first mgmt cycle after a reset pin rises
  task automatic access_after_reset(input bit [11:0] address, input bit error_expected, input string what);
    bit [31:0] value;
    bit [31:0] expected;
    bit error;
    reg_access(1'b0, address, '0, value, error);
    if (error != error_expected) begin
      fail($sformatf("%s: access to %h ended with reg_error %0d", what, address, error));
    end else if (!error && registers.predict(address, expected) && value != expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  // a lane read launched on a mgmt edge of fixed core phase (eight mgmt cycles are exactly 85 core cycles), with
  // the mgmt low phase after the request crosses stretched by shift_ns, so the answer lands that much earlier
  // against the mgmt edges and a core cycle or two shows in reg_ack; the grid is restored afterwards
  task automatic shifted_lane_read(input int lane, input real shift_ns, output int cycles);
    cycles = 0;
    while (reg_busy) begin
      @(negedge mgmt_clk);
    end
    reg_busy = 1'b1;
    do begin
      @(negedge mgmt_clk);
    end while (int'(($realtime + MGMT_PERIOD / 2.0 - 1.3) / MGMT_PERIOD) % 8 != 0);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = lane_register(lane, LANE_STATUS);
    @(negedge mgmt_clk);
    cycles = 1;
    @(posedge mgmt_clk);
    mgmt_stretch = shift_ns;
    do begin
      @(negedge mgmt_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 100);
    if (reg_ack !== 1'b1 || reg_error !== 1'b0) begin
      fail($sformatf("shifted read of lane %0d: reg_ack %b reg_error %b", lane, reg_ack, reg_error));
    end
    reg_req = 1'b0;
    mgmt_stretch = MGMT_PERIOD - shift_ns;
    @(negedge mgmt_clk);
    reg_busy = 1'b0;
  endtask

  // The reset starts just after the lane has delivered a marker, so the lane cannot lock again on the
  // next one before the access in the first mgmt cycle after the reset has read it. Even lanes are read
  // and odd lanes have their tolerance written.
  task automatic rx_reset_in_traffic(input int lane);
    bit [31:0] value;
    bit error;
    string what = $sformatf("rx%0d reset", lane);
    board.stop_allowed = 1'b1;
    @(marker_driven[lane]);
    #(18.0);
    pulse(RESET_RX, lane, 5);
    if (lane % 2 == 0) begin
      reg_access(1'b0, lane_register(lane, LANE_STATUS), '0, value, error);
      if (error || value[0]) begin
        fail($sformatf("%s: LANE_STATUS %h, reg_error %0d, in the first cycle after the reset", what, value, error));
      end
    end else begin
      reg_access(1'b1, lane_register(lane, LANE_CONTROL), 32'h34, value, error);
      if (error) begin
        fail($sformatf("%s: write of LANE_CONTROL in the first cycle after the reset ended with reg_error", what));
      end
      registers.write(lane_register(lane, LANE_CONTROL), 32'h34);
    end
    wait_release_end(300, what);
    wait_release(1500, $sformatf("wake after the %s", what));
    board.stop_allowed = 1'b0;
    expect_events(32'h8, 32'h0);
    clear_events();
    expect_model_register(lane_register(lane, LANE_CONTROL));
  endtask

  task automatic wait_tx_resume(input int lane, input string what);
    realtime start = $realtime;
    while (tx_check[lane].resume_index < 0 && $realtime - start < 500) begin
      @(negedge core_clk);
    end
    if (tx_check[lane].resume_index < 0) begin
      fail($sformatf("%s: the lane did not resume within 500 ns", what));
    end
  endtask

  // even lanes have their underflow count read, odd lanes the top's STATUS, whose transmit state a lane's
  // tx reset leaves alone; the next reset waits until the lane has resumed
  task automatic tx_reset_in_traffic(input int lane);
    bit [31:0] value;
    bit error;
    string what = $sformatf("tx%0d reset", lane);
    pulse(RESET_TX, lane, 5);
    if (lane % 2 == 0) begin
      reg_access(1'b0, lane_register(lane, LANE_TX_COUNTS), '0, value, error);
      if (error || value != 0) begin
        fail($sformatf("%s: LANE_TX_COUNTS %h, reg_error %0d, in the first cycle after the reset", what, value, error));
      end
    end else begin
      reg_access(1'b0, REG_STATUS, '0, value, error);
      if (error || !(status_tx_state(value) inside {TX_STATE_WAKE, TX_STATE_DATA}) || status_rx_state(value) != RX_DATA) begin
        fail($sformatf("%s: STATUS %h, reg_error %0d, in the first cycle after the reset", what, value, error));
      end
    end
    wait_tx_resume(lane, what);
  endtask

  // LANE_STATUS read just after an rx reset that met the marker of the given count: either that marker
  // was delivered from the FIFO, with its type and the lock offset or 0, or the lane shows the one before
  function automatic void check_status_after_marker(input int lane, input bit [7:0] count, input bit [31:0] value,
                                                    input string what);
    if (value[0]) begin
      fail($sformatf("%s: LANE_STATUS %h shows lane %0d locked just after its rx reset", what, value, lane));
    end
    if (value[31:24] == count) begin
      if (value[17:16] != KIND_WAKE || lane_status_offset(value) != offset[lane]) begin
        fail($sformatf("%s: LANE_STATUS %h, the marker of count %0d taken with offset %0d, the line has offset %0d",
                       what, value, count, lane_status_offset(value), offset[lane]));
      end
    end else if (value[31:24] != count - 8'd1 || lane_status_offset(value) != offset[lane]) begin
      fail($sformatf("%s: LANE_STATUS %h, expected the marker of count %0d or %0d at offset %0d", what, value, count,
                     count - 8'd1, offset[lane]));
    end
  endfunction

  // An rx reset of lane 1 alone starts on each rx edge from its marker's arrival at the pin until the marker
  // has passed the FIFO. A marker that the hunt compares in the reset is dropped, so the lane must lock again
  // only on a later marker and at its own offset, with exactly one lock loss counted for each reset. Lane 1
  // hunts in group 0, so it locks again on the next marker, and the reset after it comes one marker later.
  task automatic marker_meets_rx_reset();
    int lane = 1;
    int steps = 15;
    bit [31:0] value;
    bit [7:0] count;
    int losses;
    string what;
    board.stop_allowed = 1'b1;
    reg_read(lane_register(lane, LANE_COUNTS), value);
    losses = value[31:16];
    @(marker_driven[lane]);
    for (int step = 0; step < steps; step++) begin
      what = $sformatf("rx%0d reset on rx edge %0d after its marker", lane, step + 1);
      @(marker_driven[lane]);
      count = marker_count[lane];
      #(0.35 + step * LANE_PERIOD);
      rx_rst_n[lane] = 1'b0;
      #(5.0);
      rx_rst_n[lane] = 1'b1;
      reg_read(lane_register(lane, LANE_STATUS), value);
      check_status_after_marker(lane, count, value, what);
      @(marker_driven[lane]);
    end
    wait_ns(RAPID_PERIOD_WORDS * LANE_PERIOD);
    reg_read(lane_register(lane, LANE_STATUS), value);
    if (!value[0] || lane_status_offset(value) != offset[lane] || value[31:24] == count || value[31:24] - count > 8'd3) begin
      fail($sformatf("rx%0d resets at its markers: LANE_STATUS %h, expected locked at offset %0d on a marker after count %0d",
                     lane, value, offset[lane], count));
    end
    reg_read(lane_register(lane, LANE_COUNTS), value);
    if (value[31:16] != losses + steps) begin
      fail($sformatf("rx%0d resets at its markers: %0d lock losses for %0d resets", lane, value[31:16] - losses, steps));
    end
    wait_release(1500, "wake after the rx resets at a marker");
    board.stop_allowed = 1'b0;
    expect_events(32'h8, 32'h0);
    clear_events();
  endtask

  // each domain's reset alone, in traffic and in quiet
  task automatic test_resets();
    bit [31:0] value;
    bit [7:0] count;
    distinct_phases();
    tx_phase[3] = tx_phase[1];
    set_line('{3, 10, 17, 5, 0, 12, 24, 8}, '{0, 1, 2, 0, 1, 2, 0, 1});

    // power-up with mgmt_clk and rx3_clk held off
    power_up(1'b1, 3);
    wait_ns(200);
    if (fec_rx_lpi !== 1'b1 || fec_rx_valid !== 1'b0 || fec_tx_ready !== 1'b0) begin
      fail("power-up: north outputs not idle");
    end
    mgmt_run = 1'b1;
    wait_port_ready(80, "mgmt clock started");
    expect_model_register(REG_CONTROL);
    expect_model_register(REG_WAKE_LIMIT);
    expect_model_register(REG_REFRESH_LENGTH);
    expect_model_register(lane_register(3, LANE_CONTROL));
    rx_run[3] = 1'b1;
    wait_ns(30);

    // traffic both ways. The far end stays in its rapid wake phase, so a lane that an rx reset
    // unlocks finds a marker again within a few marker periods
    far.rapid_blocks = 250;
    fec_tx_lpi = 1'b0;
    far.request_wake();
    wait_release(2000, "first wake");

    // rx and tx reset of every lane alone
    for (int n = 0; n < LANES; n++) begin
      rx_reset_in_traffic(n);
    end
    for (int n = 0; n < LANES; n++) begin
      reg_read(lane_register(n, LANE_COUNTS), value);
      if (value[31:16] != 1) begin
        fail($sformatf("rx resets one lane at a time: lane %0d counted %0d lock losses, expected 1", n, value[31:16]));
      end
    end
    marker_meets_rx_reset();
    for (int n = 0; n < LANES; n++) begin
      tx_reset_in_traffic(n);
    end

    // A lane refills alone while the other seven keep their level, and where in the block it starts reading
    // sets how close to empty it runs from then on, so every lane is reset once more at another point of the
    // block. None may run dry afterwards in data mode.
    for (int n = 0; n < LANES; n++) begin
      wait_ns(37.3);
      pulse(RESET_TX, n, 5);
      wait_tx_resume(n, $sformatf("second tx%0d reset", n));
    end
    wait_ns(2000);
    for (int n = 0; n < LANES; n++) begin
      expect_register(lane_register(n, LANE_TX_COUNTS), 32'h0);
    end

    // every tx lane at once
    assert_reset(RESET_TX, -1);
    wait_ns(5);
    release_reset(RESET_TX, -1);

    // mgmt reset
    pulse(RESET_MGMT, 0, 25);
    access_after_reset(REG_WAKE_LIMIT, 1'b0, "mgmt reset");
    reg_write_checked(REG_WAKE_LIMIT, 32'd3000);

    // core reset
    board.stop_allowed = 1'b1;
    pulse(RESET_CORE, 0, 20);
    access_after_reset(REG_ID, 1'b1, "core reset");
    wait_port_ready(20, "core reset");
    expect_model_register(REG_WAKE_LIMIT);
    wait_release(1500, "wake after core reset");

    // every rx lane at once, timed so that lane 2's next marker is read on the core side just as the reset
    // arrives there (14.3 to 15.2 ns after it is driven), and each lane counts its lock loss
    @(marker_driven[2]);
    count = marker_count[2];
    #(13.8);
    rx_rst_n = '0;
    wait_ns(5);
    rx_rst_n = '1;
    reg_read(lane_register(2, LANE_STATUS), value);
    $display("rx resets: lane 2 status %h just after the reset, marker count %0d", value, count);
    check_status_after_marker(2, count, value, "rx resets");
    wait_release_end(300, "rx resets");
    wait_release(1500, "wake after rx resets");
    board.stop_allowed = 1'b0;

    // quiet
    far.request_sleep();
    fec_tx_lpi = 1'b1;
    wait_release_end(1000, "sleep");
    wait_far_quiet(500);
    wait_tx_quiet(1500);
    wait_ns(50);

    for (int n = 0; n < LANES; n++) begin
      reg_read(lane_register(n, LANE_COUNTS), value);
      if (value[31:16] == 0) begin
        fail($sformatf("rx resets: lane %0d counted no lock loss", n));
      end
    end
    pulse(RESET_CORE, 0, 8 * core_period);
    access_after_reset(REG_ID, 1'b1, "short core reset");
    wait_port_ready(20, "short core reset");
    pulse(RESET_MGMT, 0, 25);
    access_after_reset(REG_ID, 1'b0, "mgmt reset in quiet");
    access_cut_by_reset(RESET_MGMT, lane_register(2, LANE_CONTROL), 32'h33);
    wait_port_ready(80, "mgmt reset during an access");
    access_cut_by_reset(RESET_CORE, lane_register(2, LANE_CONTROL), 32'h33);
    wait_port_ready(80, "core reset during an access");

    // rx and tx resets of every lane behind closed gates; the next wake must find no stale state
    pulse(RESET_RX, -1, 5);
    access_after_reset(lane_register(1, LANE_STATUS), 1'b0, "rx resets in quiet");
    pulse(RESET_TX, -1, 5);
    access_after_reset(lane_register(4, LANE_CONTROL), 1'b0, "tx resets in quiet");

    // every lane lost its lock in its rx reset, although its rx gate was closed
    wait_ns(50);
    reg_read(REG_STATUS, value);
    if (status_locked(value) != 8'h00) begin
      fail($sformatf("rx resets in quiet: STATUS %h still shows locked lanes", value));
    end

    // tx1 and tx3, on one tx clock phase, held in reset across a core reset and released together in the wake:
    // both core sides wait for their echo and then settle alike, so both lanes resume with the same slot
    tx_rst_n[1] = 1'b0;
    tx_rst_n[3] = 1'b0;
    pulse(RESET_CORE, 0, 8 * core_period);
    wait_port_ready(20, "core reset with tx1 and tx3 in reset");

    // wake after the quiet resets, with no stale transmit word
    fec_tx_lpi = 1'b0;
    far.request_wake();
    while (tx_check[4].wake_blocks < 2) begin
      @(negedge core_clk);
    end
    wait_ns(40);
    tx_check[1].resync(1'b1);
    tx_check[3].resync(1'b1);
    tx_check[1].count_known = 1'b0;
    tx_check[3].count_known = 1'b0;
    tx_rst_n[1] = 1'b1;
    tx_rst_n[3] = 1'b1;
    wait_release(2000, "wake after the quiet resets");
    expect_state(RX_DATA, TX_STATE_WAKE);
    if (tx_check[1].resume_index < 0 || tx_check[1].resume_index != tx_check[3].resume_index ||
        tx_check[1].resume_words != tx_check[3].resume_words) begin
      fail($sformatf("tx1 and tx3 resumed with neighbor words %0d and %0d, %0d and %0d tx cycles after their resets",
                     tx_check[1].resume_index, tx_check[3].resume_index, tx_check[1].resume_words, tx_check[3].resume_words));
    end
    $display("tx1 and tx3 resumed with neighbor word %0d, %0d tx cycles after their resets", tx_check[1].resume_index,
             tx_check[1].resume_words);

    // tx resets near the last words before quiet, then in a refresh after the far end has slept
    tx_rejoin_sleep();
    far.request_sleep();
    wait_release_end(1000, "sleep before the tx resets in a refresh");
    wait_far_quiet(500);
    tx_rejoin_refresh(2, 20.0);
    tx_rejoin_refresh(5, 80.0);
    rx_wake_after_reset_sleep();
  endtask

  // every register, in quiet, during a wake and against hardware events
  task automatic test_registers();
    bit [31:0] value;
    bit error;
    bit [11:0] unmapped [8] = '{12'h028, 12'h0FC, 12'h900, 12'hFFC, 12'h640, 12'h044, 12'h084, 12'hA04};
    bit [7:0] lane_aliases [5] = '{8'h14, 8'h24, 8'h44, 8'h84, 8'h0E};

    distinct_phases();
    set_line('{4, 19, 35, 50, 66, 81, 97, 110}, '{0, 1, 0, 2, 1, 0, 2, 98});
    power_up();
    wait_ns(50);

    // top registers after reset
    expect_register(REG_ID, ID_VALUE);
    expect_model_register(REG_CONTROL);
    expect_register(REG_STATUS, 32'h0);
    expect_register(REG_EVENTS, 32'h0);
    expect_model_register(REG_WAKE_LIMIT);
    expect_register(REG_WAKE_TIME, 32'h0);
    expect_model_register(REG_REFRESH_INTERVAL);
    expect_model_register(REG_REFRESH_LENGTH);
    expect_register(REG_SKEW, 32'h0);
    expect_register(REG_CHECKS, 32'h0);

    // writes, read-only and unmapped addresses
    reg_write_checked(REG_CONTROL, 32'hFFFF_FFFD);
    reg_write_checked(REG_WAKE_LIMIT, 32'h1234_0AB5);
    reg_write_checked(REG_REFRESH_INTERVAL, 32'h0000_F00F);
    reg_write_checked(REG_REFRESH_LENGTH, 32'h0001_0203);
    reg_write_checked(REG_ID, 32'h0);
    reg_write_checked(REG_SKEW, 32'h7F);
    expect_model_register(REG_CONTROL);
    expect_model_register(REG_WAKE_LIMIT);
    expect_model_register(REG_REFRESH_INTERVAL);
    expect_model_register(REG_REFRESH_LENGTH);
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_SKEW, 32'h0);
    foreach (unmapped[i]) begin
      reg_access(i % 2, unmapped[i], 32'hFFFF_FFFF, value, error);
      if (error != answers_error(unmapped[i])) begin
        fail($sformatf("access to unmapped address %h ended with reg_error %0d", unmapped[i], error));
      end
    end
    reg_write_checked(REG_CONTROL, 32'h3);
    reg_write_checked(REG_WAKE_LIMIT, 32'd2125);
    reg_write_checked(REG_REFRESH_INTERVAL, 32'd1000);

    // every lane with its gate closed
    for (int n = 0; n < LANES; n++) begin
      reg_write_checked(lane_register(n, LANE_CONTROL), 32'hFFFF_FF00 | 32'(8'h30 + n % 4 + 3));
    end
    for (int n = 0; n < LANES; n++) begin
      expect_model_register(lane_register(n, LANE_CONTROL));
      if (last_answer_cycles > 16) begin
        fail($sformatf("lane %0d answered after %0d mgmt cycles with its gate closed", n, last_answer_cycles));
      end
    end
    // in quiet the lane gates are closed and an access must open one first, two core cycles more than with the
    // gate already open. A stretch of one mgmt period saves exactly one cycle, so the largest stretch on a 1.25 ns
    // grid at which a closed-gate read of lane 1 still answers as late as with none is found by bisection. There
    // a read with the gate held open by a tx reset must answer a cycle earlier, and every other lane as late.
    begin
      int late;
      int cycles;
      int low = 0;
      int high = 8;
      shifted_lane_read(1, 0.0, late);
      while (high - low > 1) begin
        wait_ns(30);
        shifted_lane_read(1, 1.25 * ((low + high) / 2), cycles);
        if (cycles == late) begin
          low = (low + high) / 2;
        end else begin
          high = (low + high) / 2;
        end
      end
      tx_rst_n[1] = 1'b0;
      wait_ns(60);
      shifted_lane_read(1, 1.25 * low, cycles);
      tx_rst_n[1] = 1'b1;
      $display("lane 1 read at a stretch of %0.2f ns: %0d mgmt cycles with its gate held open, %0d with it closed",
               1.25 * low, cycles, late);
      if (cycles >= late) begin
        fail($sformatf("lane 1 read at a stretch of %0.2f ns: %0d mgmt cycles with its gate held open, %0d with it closed",
                       1.25 * low, cycles, late));
      end
      for (int n = 0; n < LANES; n++) begin
        if (n != 1) begin
          wait_ns(30);
          shifted_lane_read(n, 1.25 * low, cycles);
          if (cycles != late) begin
            fail($sformatf("lane %0d read in quiet at a stretch of %0.2f ns: %0d mgmt cycles, %0d with the gate closed",
                           n, 1.25 * low, cycles, late));
          end
        end
      end
    end
    expect_register(lane_register(6, LANE_STATUS), 32'h0);
    expect_register(lane_register(6, LANE_COUNTS), 32'h0);
    expect_register(lane_register(6, LANE_TX_COUNTS), 32'h0);
    foreach (lane_aliases[i]) begin
      reg_write_checked(lane_register(6, lane_aliases[i]), 32'hFFFF_FFFF);
      expect_register(lane_register(6, lane_aliases[i]), 32'h0);
    end
    expect_model_register(lane_register(6, LANE_CONTROL));

    // during a wake whose lane 7 lags by 98 words: pairing fails on every marker
    far.request_wake();
    begin
      realtime start = $realtime;
      value = '0;
      while (!value[EVENT_SKEW_ERROR] && $realtime - start < 1500) begin
        reg_read(REG_EVENTS, value);
      end
      if (!value[EVENT_SKEW_ERROR]) begin
        fail("no skew_error with a lag of 98 words");
      end
    end

    // a wake limit below the cycles already counted sets wake_late at once
    reg_write_checked(REG_WAKE_LIMIT, 32'd500);
    expect_events(32'h3, 32'h0);

    // a write of 1 meets the repeated hardware set, which must survive; wake_late is set once a wake
    for (int i = 0; i < 3; i++) begin
      reg_write_checked(REG_EVENTS, 32'h3);
      wait_ns(200);
      expect_events(32'h2, 32'h1);
    end

    expect_offsets();
    expect_state(RX_WAKING, TX_STATE_QUIET);
    reg_read(REG_STATUS, value);
    if (status_locked(value) != 8'hFF || status_detecting(value) != 8'hFF) begin
      fail($sformatf("STATUS %h during the wake: every lane must be locked and detecting", value));
    end
    reg_write_checked(lane_register(1, LANE_CONTROL), 32'h24);
    expect_model_register(lane_register(1, LANE_CONTROL));
    reg_read(REG_SKEW, value);
    if (value[6:0] <= SKEW_LIMIT_WORDS || value[6:0] > SKEW_LIMIT_WORDS + 3) begin
      fail($sformatf("SKEW reads %0d at a lag of 98 line words with distinct clock phases", value[6:0]));
    end

    // with the far end quiet the clear holds
    far.request_sleep();
    wait_far_quiet(600);
    wait_ns(100);
    reg_write_checked(REG_EVENTS, 32'hFF);
    expect_events(32'h0, 32'hFF);
    expect_state(RX_QUIET, TX_STATE_QUIET);

    // with wake_enable clear a detect leaves the receiver in quiet until the bit is set
    reg_write_checked(REG_CONTROL, 32'h2);
    far.request_wake();
    wait_ns(200);
    expect_state(RX_QUIET, TX_STATE_QUIET);
    reg_write_checked(REG_CONTROL, 32'h3);
    wait_ns(100);
    expect_state(RX_WAKING, TX_STATE_QUIET);
    wake_measuring = 1'b0;
  endtask

  localparam int SLEEP_AFTER_FAILURES_BLOCK = 4;

  // lock lost in data, false markers in data, a transmit gap, transmit underflows, detect lost, re-hunts
  // and a sleep that ends failing tries
  task automatic test_errors();
    bit [31:0] value;
    int failed_before;
    word_t mask;
    int block;
    distinct_phases();

    // tx5 runs 2% fast, against the one transmit PLL that the lanes need, so its FIFO runs dry
    tx_period[5] = 0.98 * LANE_PERIOD;
    tx_check[5].zero_inserts_allowed = 1'b1;
    set_line('{1, 18, 36, 7, 25, 44, 11, 30}, '{1, 0, 2, 0, 1, 3, 0, 2});
    fec_tx_lpi = 1'b0;
    power_up();
    wait_ns(30);
    far.request_wake();
    wait_release(2000, "wake");

    // marker words inside data pass as data
    block = far.block_number + 2;
    far.add_rule(REPLACE_DATA, 3, block, block, 40, build_marker(KIND_WAKE, 8'd77));
    far.add_rule(REPLACE_DATA, 0, block, block, 41, build_marker(KIND_SLEEP, 8'(block + 1)));
    for (int n = 0; n < LANES; n++) begin
      far.add_rule(REPLACE_DATA, n, block + 1, block + 1, 60, build_marker(KIND_NORMAL, 8'(block + 1)));
    end

    // one slot without fec_tx_valid
    wait_ns(150);
    neighbor_gap = 1'b1;
    wait_ns(50);
    expect_events(32'h80, 32'h7F);

    // lane 6 misses four markers and loses lock
    board.stop_allowed = 1'b1;
    block = far.block_number + 2;
    mask = '0;
    mask[127:120] = 8'hFF;
    far.add_rule(ERROR_MARKER, 6, block, block + LOCK_MISS_LIMIT, 0, mask);
    wait_release_end(1000, "lock lost");
    wait_release(1500, "wake after lock lost");
    board.stop_allowed = 1'b0;
    expect_events(32'h8, 32'h0);
    reg_read(lane_register(6, LANE_COUNTS), value);
    if (value[31:16] != 1) begin
      fail($sformatf("lane 6 LANE_COUNTS %h, expected one lock loss", value));
    end

    // only the fast lane underflows, and it counts every zero word it inserted
    $display("transmit lane 5 at 2%% above the line rate: %0d zero words inserted", tx_check[5].zero_inserts);
    for (int n = 0; n < LANES; n++) begin
      reg_read(lane_register(n, LANE_TX_COUNTS), value);
      if (n == 5 ? (value[15:0] == 0 || value[15:0] > tx_check[5].zero_inserts + 2 || value[15:0] + 2 < tx_check[5].zero_inserts) :
          value[15:0] != 0) begin
        fail($sformatf("lane %0d LANE_TX_COUNTS %h, %0d zero words seen", n, value, tx_check[n].zero_inserts));
      end
    end

    // transmit lane 0 clocked 25 times too fast runs dry on almost every edge, so its underflow count
    // reaches its limit within a few microseconds and must stay there
    tx_check[0].zero_inserts_allowed = 1'b1;
    tx_period[0] = LANE_PERIOD / 25.0;
    begin
      realtime start = $realtime;
      while (tx_check[0].zero_inserts < 65600 && $realtime - start < 5000) begin
        wait_ns(100);
      end
    end
    tx_period[0] = LANE_PERIOD;
    wait_ns(50);
    $display("transmit lane 0 at 25 times the line rate: %0d zero words inserted", tx_check[0].zero_inserts);
    expect_register(lane_register(0, LANE_TX_COUNTS), 32'h0000_FFFF);

    // detect lost without a sleep marker
    board.stop_allowed = 1'b1;
    board.zero_rows_allowed = 1'b1;
    far.request_cut();
    wait_release_end(200, "detect lost");
    wait_ns(100);
    expect_events(32'h10, 32'h0);
    clear_events();
    board.stop_allowed = 1'b0;
    board.zero_rows_allowed = 1'b0;

    // every codeword of the first eight blocks fails: sixteen failed tries re-hunt, and the wake goes on.
    // this wake is left out of wake_ns, because a re-hunt cannot complete within the 2 us limit
    far.clear_rules();
    for (int k = 0; k < CODEWORDS_PER_BLOCK; k++) begin
      far.add_codeword_error(0, 7, k, 8 * k + 3, k % SYMBOL_BITS);
    end
    measure_wakes = 1'b0;
    far.request_wake();
    wait_release(3000, "wake after a re-hunt");
    expect_events(32'h24, 32'h0);
    reg_read(REG_CHECKS, value);
    if (value[31:16] < 16) begin
      fail($sformatf("CHECKS reads %h, expected at least 16 failed tries before the re-hunt", value));
    end

    // the same at a skew of 95 written words, where the check skips codewords that the writer is about
    // to overwrite, so the tries reach the last codeword of a block and go on into the next one
    far.request_sleep();
    wait_release_end(1000, "sleep before the skewed re-hunt");
    wait_far_quiet(500);
    wait_ns(50);
    clear_events();
    failed_before = value[31:16];
    delay[7] = 96;
    far.clear_rules();
    for (int k = 0; k < CODEWORDS_PER_BLOCK; k++) begin
      far.add_codeword_error(0, 11, k, 8 * k + 5, (k + 3) % SYMBOL_BITS);
    end
    far.request_wake();
    wait_release(5000, "wake after a re-hunt at a skew of 95 words");
    expect_events(32'h24, 32'h2);
    reg_read(REG_CHECKS, value);
    if (value[31:16] < failed_before + 16) begin
      fail($sformatf("CHECKS reads %h, expected at least 16 more failed tries before the re-hunt", value));
    end

    // a SLEEP marker while every try fails, with detect kept high by a new wake at once: the check
    // stops at the block before the marker, and the new wake's clean codewords release without a re-hunt
    far.request_sleep();
    wait_release_end(1000, "sleep after the skewed re-hunt");
    wait_far_quiet(500);
    wait_ns(50);
    clear_events();
    far.clear_rules();
    for (int k = 0; k < CODEWORDS_PER_BLOCK; k++) begin
      far.add_codeword_error(0, SLEEP_AFTER_FAILURES_BLOCK + 1, k, 8 * k + 1, k % SYMBOL_BITS);
    end
    far.request_wake();
    while (rx_detect == '0) begin
      @(negedge core_clk);
    end
    wait_block(SLEEP_AFTER_FAILURES_BLOCK);
    far.request_sleep();
    far.request_wake();
    far.clear_rules();
    wait_release(3000, "wake after a sleep that ended failing tries");
    expect_events(32'h4, 32'h20);
  endtask

  // a transmit wake from quiet that a low-power request ends after the given number of blocks
  task automatic short_tx_wake(input int blocks);
    int wakes = tx_check[0].wake_starts;
    fec_tx_lpi = 1'b0;
    while (tx_check[0].wake_starts == wakes || tx_check[0].wake_blocks < blocks) begin
      @(negedge core_clk);
    end
    fec_tx_lpi = 1'b1;
    wait_tx_quiet(500);
    wait_ns(30);
  endtask

  localparam real SLOW_TX_FACTOR = 4.0;
  localparam int SLOW_TX_BLOCKS = 3;

  // sleep, refresh, a wake during refresh and a low-power request during a wake
  task automatic transmit_low_power();
    int sleeps;
    int refreshes;
    fec_tx_lpi = 1'b0;
    while (tx_check[0].wake_blocks < 3) begin
      @(negedge core_clk);
    end
    fec_tx_lpi = 1'b1;
    sleeps = tx_check[0].sleep_markers;
    wait_tx_quiet(500);
    if (tx_check[0].sleep_markers != sleeps + 1 || tx_check[0].wake_blocks > 5) begin
      fail("transmit: a low-power request during the wake did not end it at the next block");
    end
    // a wake requested while the refresh ends with its sleep
    refreshes = tx_check[0].refresh_blocks;
    sleeps = tx_check[0].sleep_markers;
    while (tx_check[0].sleep_markers == sleeps) begin
      @(negedge core_clk);
    end
    fec_tx_lpi = 1'b0;
    begin
      realtime start = $realtime;
      while ((tx_check[0].wake_starts < 2 || tx_check[0].wake_blocks < 2) && $realtime - start < 800) begin
        @(negedge core_clk);
      end
    end
    if (tx_check[0].wake_starts != 2 || tx_check[0].refresh_blocks == refreshes) begin
      fail("transmit: no wake after a refresh that ended with a wake request");
    end
    begin
      bit [31:0] value;
      reg_read(REG_STATUS, value);
      if (status_tx_state(value) != TX_STATE_WAKE) begin
        fail($sformatf("transmit: STATUS %h during the wake after a refresh", value));
      end
    end
    fec_tx_lpi = 1'b1;
    wait_tx_quiet(1000);
    refreshes = tx_check[0].refresh_blocks;
    while (tx_check[0].refresh_blocks == refreshes) begin
      @(negedge core_clk);
    end
    fec_tx_lpi = 1'b0;
    begin
      realtime start = $realtime;
      while ((tx_check[0].wake_starts < 3 || tx_check[0].wake_blocks < 2) && $realtime - start < 600) begin
        @(negedge core_clk);
      end
    end
    if (tx_check[0].wake_starts != 3 || tx_check[0].refresh_blocks == refreshes) begin
      fail("transmit: no wake out of the refresh");
    end
    fec_tx_lpi = 1'b1;
    wait_tx_quiet(500);

    // short wakes of one or two blocks move the FIFO pointers on between quiet periods; every wake must
    // start only once 8 entries are in, so no lane ever underflows
    for (int cycle = 0; cycle < 8; cycle++) begin
      short_tx_wake(1 + cycle % 2);
    end

    // A wake of b blocks writes 86 b entries, then a SLEEP marker, 16 zero words and the quiet entry.
    // One wake of the right length leaves the pointers of the 20-entry FIFO (counting 0 to 39) two
    // entries short of their wrap, so that the next wake's marker and first word cross it while the
    // tail still waits for its start level; the first slot comes some cycles after the marker, so a
    // tail that started early would run dry.
    begin
      int wrap = 2 * isonoe_pkg::TX_FIFO_DEPTH;
      int blocks = 1;
      while ((tx_entries[0] + RAPID_PERIOD_WORDS * blocks + SLEEP_FILL_WORDS + 2) % wrap != wrap - 2) begin
        blocks++;
      end
      short_tx_wake(blocks);
      for (int n = 0; n < LANES; n++) begin
        if (tx_entries[n] % wrap != wrap - 2) begin
          fail($sformatf("transmit lane %0d read %0d FIFO entries, expected %0d modulo %0d", n, tx_entries[n], wrap - 2, wrap));
        end
      end
      short_tx_wake(1);
    end

    // A wake requested in the first cycle after a refresh has ended must still follow. With a refresh
    // length of 4 cycles and an interval of 128 the refresh ends a fixed number of core edges after the
    // last edge before every lane was quiet; fec_tx_lpi falling just after the 162nd edge reaches the
    // transmit state in the first cycle after the end. It falls once a refresh, at five edges around that.
    reg_write_checked(REG_REFRESH_LENGTH, 32'd4);
    for (int shift = -2; shift <= 2; shift++) begin
      int wakes = tx_check[0].wake_starts;
      longint target = tx_quiet_cycle + REFRESH_END_CYCLES + shift;
      realtime start;
      while (core_cycles < target) begin
        @(negedge core_clk);
      end
      fec_tx_lpi = 1'b0;
      start = $realtime;
      while ((tx_check[0].wake_starts == wakes || tx_check[0].wake_blocks < 1) && $realtime - start < 1000) begin
        @(negedge core_clk);
      end
      if (tx_check[0].wake_starts == wakes) begin
        fail($sformatf("transmit: no wake after fec_tx_lpi fell %0d cycles from a refresh's end", shift));
      end
      fec_tx_lpi = 1'b1;
      wait_tx_quiet(500);
    end
    for (int n = 0; n < LANES; n++) begin
      expect_register(lane_register(n, LANE_TX_COUNTS), 32'h0);
    end

    // Transmit lane 1 read at a quarter of the line rate sits at its room limit, so the ready that may take
    // a block's last slot must keep room for the next block's first slot and its marker, which come without
    // a room check. Lane 1 must send every neighbor word in order, while the other lanes run dry.
    tx_period[1] = SLOW_TX_FACTOR * LANE_PERIOD;
    for (int n = 0; n < LANES; n++) begin
      tx_check[n].zero_inserts_allowed = n != 1;
    end
    begin
      int wakes = tx_check[1].wake_starts;
      fec_tx_lpi = 1'b0;
      while (tx_check[1].wake_starts == wakes || tx_check[1].wake_blocks < SLOW_TX_BLOCKS) begin
        @(negedge core_clk);
      end
    end
    fec_tx_lpi = 1'b1;
    wait_tx_quiet(2000);
    tx_period[1] = LANE_PERIOD;
    for (int n = 0; n < LANES; n++) begin
      tx_check[n].zero_inserts_allowed = 1'b0;
    end
    $display("transmit lane 1 at a quarter of the line rate: %0d zero words on lane 0", tx_check[0].zero_inserts);
  endtask

  // Transmit lockstep and rejoin around refresh and sleep. A part that leaves the lanes apart or the
  // transmitter hung does not carry over, because the next part starts with a core reset.
  localparam real TX_WAKE_BUDGET_NS = 2000.0;

  // the handshake after a tx reset and the rest of a sleep take well under this
  localparam real TX_REJOIN_NS = 100.0;

  // markers on the tx lines, paired across lanes by their count. Every lane must send the marker of a
  // count with the same type, and within the FIFO depth and one tx cycle of the other lanes, because the
  // lanes carry the same framing in lockstep. A count comes back only after 256 markers, so records more
  // than half that apart belong to another block.
  localparam real LOCKSTEP_NS = (isonoe_pkg::TX_FIFO_DEPTH + 2) * LANE_PERIOD;
  localparam real COUNT_REUSE_NS = 128 * RAPID_PERIOD_WORDS * LANE_PERIOD;
  bit lockstep_checking = 1'b0;
  string lockstep_what;
  int lockstep_misses = 0;
  bit line_marker_seen [LANES][256];
  realtime line_marker_time [LANES][256];
  marker_kind_t line_marker_kind [LANES][256];

  function automatic void lockstep_start(input string what);
    foreach (line_marker_seen[n, c]) begin
      line_marker_seen[n][c] = 1'b0;
    end
    lockstep_what = what;
    lockstep_misses = 0;
    lockstep_checking = 1'b1;
  endfunction

  function automatic void lockstep_stop();
    lockstep_checking = 1'b0;
    if (lockstep_misses > 1) begin
      $display("%s: %0d marker pairs out of lockstep in all", lockstep_what, lockstep_misses);
    end
  endfunction

  function automatic string marker_name(input marker_kind_t kind);
    case (kind)
      KIND_NORMAL: return "NORMAL";
      KIND_WAKE: return "WAKE";
      KIND_REFRESH: return "REFRESH";
      default: return "SLEEP";
    endcase
  endfunction

  function automatic void lockstep_marker(input int lane, input word_t word);
    marker_fields_t fields = parse_marker(word, 0);
    int count;
    if (!fields.pattern_ok || !fields.count_ok || word != build_marker(fields.kind, fields.count)) begin
      return;
    end
    count = fields.count;
    for (int m = 0; m < LANES; m++) begin
      if (m != lane && line_marker_seen[m][count] && $realtime - line_marker_time[m][count] < COUNT_REUSE_NS) begin
        string miss = "";
        if (line_marker_kind[m][count] != fields.kind) begin
          miss = $sformatf("lockstep (Lane words, Marker word): marker %0d is %0s on tx lane %0d and %0s on tx lane %0d",
                           count, marker_name(fields.kind), lane, marker_name(line_marker_kind[m][count]), m);
        end else if ($realtime - line_marker_time[m][count] > LOCKSTEP_NS) begin
          miss = $sformatf("lockstep (Lane words, Marker word): %0s marker %0d on tx lane %0d %0.1f ns after tx lane %0d",
                           marker_name(fields.kind), count, lane, $realtime - line_marker_time[m][count], m);
        end
        if (miss != "") begin
          lockstep_misses++;
          if (lockstep_misses == 1) begin
            fail($sformatf("%s: %s", lockstep_what, miss));
          end
          break;
        end
      end
    end
    line_marker_seen[lane][count] = 1'b1;
    line_marker_time[lane][count] = $realtime;
    line_marker_kind[lane][count] = fields.kind;
  endfunction

  for (genvar n = 0; n < LANES; n++) begin : g_lockstep
    always @(negedge tx_clk[n]) begin
      if (lockstep_checking && tx_quiet[n] === 1'b0) begin
        lockstep_marker(n, tx_data[n]);
      end
    end
  end

  task automatic tx_restart(input string what);
    pulse(RESET_CORE, 0, 8 * core_period);
    wait_port_ready(20, what);
  endtask

  task automatic tx_wake_in_budget(input string what, output bit taken);
    realtime start = $realtime;
    fec_tx_lpi = 1'b0;
    while (fec_tx_ready !== 1'b1 && $realtime - start < TX_WAKE_BUDGET_NS) begin
      @(negedge core_clk);
    end
    taken = fec_tx_ready === 1'b1;
    if (!taken) begin
      fail($sformatf("%s: wake not taken (Transmit low-power idle), no fec_tx_ready within %0.0f ns of fec_tx_lpi falling",
                     what, TX_WAKE_BUDGET_NS));
    end
  endtask

  task automatic tx_expect_all_quiet(input real limit_ns, input string what, output bit quiet);
    realtime start = $realtime;
    while (tx_quiet !== '1 && $realtime - start < limit_ns) begin
      @(negedge core_clk);
    end
    quiet = tx_quiet === '1;
    if (!quiet) begin
      fail($sformatf("%s: return to quiet (Transmit states), tx lanes %b still not quiet after %0.0f ns", what, tx_quiet,
                     limit_ns));
    end
  endtask

  task automatic tx_expect_state_quiet(input string what, output bit quiet);
    bit [31:0] value;
    reg_read(REG_STATUS, value);
    quiet = status_tx_state(value) == TX_STATE_QUIET;
    if (!quiet) begin
      fail($sformatf("%s: return to quiet (Transmit states), STATUS %h shows transmit state %0d with every lane quiet",
                     what, value, status_tx_state(value)));
    end
  endtask

  task automatic wait_tx_markers(input int lane, input int markers, input real limit_ns, input string what);
    longint target = tx_check[lane].markers_seen + markers;
    realtime start = $realtime;
    while (tx_check[lane].markers_seen < target && $realtime - start < limit_ns) begin
      @(negedge core_clk);
    end
    if (tx_check[lane].markers_seen < target) begin
      fail($sformatf("%s: tx lane %0d sent %0d of %0d markers within %0.0f ns", what, lane,
                     markers - (target - tx_check[lane].markers_seen), markers, limit_ns));
    end
  endtask

  task automatic wait_tx_sleeps(input int lane, input int sleeps, input real limit_ns, input string what);
    longint target = tx_check[lane].sleep_markers + sleeps;
    realtime start = $realtime;
    while (tx_check[lane].sleep_markers < target && $realtime - start < limit_ns) begin
      @(negedge core_clk);
    end
    if (tx_check[lane].sleep_markers < target) begin
      fail($sformatf("%s: tx lane %0d sent %0d of %0d SLEEP markers within %0.0f ns", what, lane,
                     sleeps - (target - tx_check[lane].sleep_markers), sleeps, limit_ns));
    end
  endtask

  // A tx reset of one lane. Words already on their way leave before the lane shows quiet, so its checker
  // is set to resynchronize once more when it does.
  task automatic tx_lane_reset(input int lane, input real width_ns);
    assert_reset(RESET_TX, lane);
    wait_ns(width_ns);
    if (tx_quiet[lane] === 1'b1) begin
      tx_check[lane].resync(1'b1);
    end
    release_reset(RESET_TX, lane);
  endtask

  // Refreshes whose end falls within a core cycle or two of the lanes' block ends (97 cycles at these
  // phases), at lengths of 95 to 99 cycles and two sets of tx clock phases. With REFRESH_INTERVAL at 0 each
  // refresh follows the last at once and meets the core clock at another tx phase. A length written during a
  // refresh applies from the next, so each length runs for two refreshes. A wake out of the refreshes follows.
  task automatic tx_lockstep_refresh();
    bit quiet;
    for (int set = 0; set < 2; set++) begin
      string what = $sformatf("refreshes of 95 to 99 cycles, tx phase set %0d", set);
      tx_restart(what);
      for (int n = 0; n < LANES; n++) begin
        tx_stretch[n] = LANE_PERIOD * ((3 * n * set) % LANES) / LANES;
      end
      lockstep_start(what);
      for (int length = 95; length <= 99; length++) begin
        reg_write_checked(REG_REFRESH_LENGTH, length);
        if (length == 95) begin
          reg_write_checked(REG_REFRESH_INTERVAL, 32'd0);
        end
        wait_tx_sleeps(0, 2, 1000, what);
      end
      tx_wake_in_budget(what, quiet);
      if (quiet) begin
        wait_tx_markers(0, 2, 1000, what);
      end
      fec_tx_lpi = 1'b1;
      tx_expect_all_quiet(1000, what, quiet);
      lockstep_stop();
    end
  endtask

  // a tx reset of one lane in the third REFRESH block of a refresh of 1,400 cycles, which then ends normally
  // because the next refresh falls due only after 2 ms; a wake follows
  task automatic tx_rejoin_refresh(input int lane, input real width_ns);
    string what = $sformatf("tx%0d reset of %0.0f ns in a refresh", lane, width_ns);
    bit quiet;
    tx_restart(what);
    reg_write_checked(REG_REFRESH_LENGTH, 32'd1400);
    lockstep_start(what);
    reg_write_checked(REG_REFRESH_INTERVAL, 32'd0);
    wait_tx_markers(0, 3, 1000, what);
    wait_ns(40);
    tx_lane_reset(lane, width_ns);
    reg_write_checked(REG_REFRESH_INTERVAL, 32'h8000);
    wait_tx_sleeps(0, 1, 2000, what);
    tx_expect_all_quiet(500, what, quiet);
    tx_wake_in_budget(what, quiet);
    wait_tx_markers(0, 3, 1000, what);
    fec_tx_lpi = 1'b1;
    tx_expect_all_quiet(1000, what, quiet);
    lockstep_stop();
  endtask

  // A tx reset of one lane some time after lane 0's second REFRESH marker, in refreshes of 160 cycles (two
  // blocks) that follow each other at once, so that the reset ends near the lane's last words before quiet.
  // It starts at lane 0's first REFRESH marker of a refresh and ends at the first of the next.
  task automatic tx_reset_at_refresh_end(input int lane, input real delay_ns, input real width_ns, input string what,
                                          output bit resumed);
    longint sleeps;
    longint refreshes;
    realtime start;
    wait_tx_markers(0, 1, 500, what);
    wait_ns(delay_ns);
    sleeps = tx_check[0].sleep_markers;
    tx_lane_reset(lane, width_ns);
    start = $realtime;
    while (tx_check[0].sleep_markers == sleeps && $realtime - start < 1000) begin
      @(negedge core_clk);
    end
    refreshes = tx_check[0].refresh_blocks;
    while (tx_check[0].refresh_blocks == refreshes && $realtime - start < 1000) begin
      @(negedge core_clk);
    end
    resumed = tx_check[0].refresh_blocks != refreshes;
    if (!resumed) begin
      fail($sformatf("%s: return to quiet (Transmit states), no new refresh within 1000 ns at REFRESH_INTERVAL 0", what));
    end
  endtask

  task automatic tx_rejoin_refresh_end();
    string what = "refreshes of 160 cycles";
    bit passed = 1'b1;
    bit quiet;
    tx_restart(what);
    reg_write_checked(REG_REFRESH_LENGTH, 32'd160);
    reg_write_checked(REG_REFRESH_INTERVAL, 32'd0);
    wait_tx_markers(0, 1, 1000, what);
    for (int step = 0; passed && step < 6; step++) begin
      what = $sformatf("tx3 reset of 10 ns %0.0f ns after lane 0's second REFRESH marker", 54.0 + 3.0 * step);
      tx_reset_at_refresh_end(3, 54.0 + 3.0 * step, 10.0, what, passed);
    end

    // no new refresh, and a wake from quiet
    reg_write_checked(REG_CONTROL, 32'h1);
    tx_expect_all_quiet(1000, what, quiet);
    wait_ns(60);
    tx_expect_state_quiet(what, quiet);
    tx_wake_in_budget(what, quiet);
    if (quiet) begin
      wait_tx_markers(0, 2, 1000, what);
    end
    fec_tx_lpi = 1'b1;
    tx_expect_all_quiet(1000, what, quiet);
  endtask

  // A tx reset of one lane some time after fec_tx_lpi rises 13 words into a block, so that it ends near the
  // lane's last words before quiet. Every lane must then be quiet, and the transmitter too.
  task automatic tx_reset_at_sleep(input int lane, input real delay_ns, input real width_ns, input string what,
                                   output bit passed);
    int words = 0;
    bit quiet;
    while (words != 13) begin
      @(negedge core_clk);
      if (fec_tx_ready === 1'b1) begin
        words = fec_tx_start === 1'b1 ? 1 : words + (words > 0);
      end
    end
    fec_tx_lpi = 1'b1;
    wait_ns(delay_ns);
    tx_lane_reset(lane, width_ns);
    wait_ns(TX_REJOIN_NS);
    tx_expect_all_quiet(400, what, quiet);
    passed = quiet;
    if (quiet) begin
      wait_ns(60);
      tx_expect_state_quiet(what, passed);
      tx_check[lane].resync();
    end
  endtask

  // tx1 reset in data mode as the wake after the quiet resets reaches it, then in the second block of short
  // wakes at delays around that; every reset is followed by a wake
  task automatic tx_rejoin_sleep();
    string what = "tx1 reset of 16 ns 72 ns after fec_tx_lpi rose in data mode";
    bit passed;
    realtime start = $realtime;
    while (tx_check[0].mode != KIND_NORMAL && $realtime - start < 3000) begin
      @(negedge core_clk);
    end
    if (tx_check[0].mode != KIND_NORMAL) begin
      fail("tx lane 0 sent no NORMAL marker within 3000 ns of the wake after the quiet resets");
    end
    tx_reset_at_sleep(1, 72.0, 16.0, what, passed);
    for (int step = 0; step <= 5; step++) begin
      int wakes = tx_check[0].wake_starts;
      bit taken;
      tx_wake_in_budget($sformatf("wake after the %s", what), taken);
      if (!passed || !taken || step == 5) begin
        break;
      end
      wait_tx_markers(0, 2, 500, what);
      if (tx_check[0].wake_starts == wakes) begin
        fail($sformatf("%s: no WAKE marker on tx lane 0", what));
        break;
      end
      what = $sformatf("tx1 reset of 16 ns %0.0f ns after fec_tx_lpi rose in a wake", 66.0 + 3.0 * step);
      tx_reset_at_sleep(1, 66.0 + 3.0 * step, 16.0, what, passed);
    end
    fec_tx_lpi = 1'b1;
  endtask

  // A tx reset of one lane in the first block of a refresh, with fec_tx_lpi falling as the reset pin rises,
  // so that the lane rejoins during the refresh and the wake that ends it
  task automatic tx_reset_before_wake(input int lane, input real delay_ns, input real width_ns, output bit passed);
    string what = $sformatf("tx%0d reset of %0.0f ns %0.0f ns into a refresh, then a wake", lane, width_ns, delay_ns);
    bit [31:0] value;
    bit taken;
    bit quiet;
    tx_restart(what);
    reg_write_checked(REG_REFRESH_LENGTH, 32'd160);
    lockstep_start(what);
    reg_write_checked(REG_REFRESH_INTERVAL, 32'd0);
    wait_tx_markers(0, 1, 1000, what);
    wait_ns(delay_ns);
    tx_lane_reset(lane, width_ns);
    tx_wake_in_budget(what, taken);
    passed = taken;
    if (taken) begin
      wait_tx_markers(0, 6, 1000, what);
      for (int n = 0; n < LANES; n++) begin
        reg_read(lane_register(n, LANE_TX_COUNTS), value);
        if (value[15:0] != 0) begin
          fail($sformatf("%s: tx lane %0d underflowed %0d times (LANE_TX_COUNTS %h)", what, n, value[15:0], value));
          passed = 1'b0;
        end
      end
    end
    passed &= lockstep_misses == 0;
    fec_tx_lpi = 1'b1;
    reg_write_checked(REG_REFRESH_INTERVAL, 32'h8000);
    tx_expect_all_quiet(1000, what, quiet);
    lockstep_stop();
  endtask

  // tx resets of 10 ns stepped through the first refresh block, up to the first failure
  task automatic tx_rejoin_wake();
    bit passed = 1'b1;
    for (int step = 0; passed && step < 12; step++) begin
      tx_reset_before_wake(1 + step % 7, 5.0 + 8.5 * step, 10.0, passed);
    end
  endtask

  task automatic receive_low_power();
    bit [31:0] value;
    far.request_wake();
    wait_release(2000, "first wake");
    wait_ns(200);
    far.request_sleep();
    wait_release_end(1000, "sleep");
    if (!board.ended_by_sleep) begin
      fail("output did not end at the sleep marker");
    end
    wait_far_quiet(500);
    wait_ns(80);
    expect_state(RX_QUIET, TX_STATE_QUIET, 1'b0);

    far.request_refresh(10);
    wait_ns(250);
    fork
      expect_no_release(900, "refresh");
      begin
        wait_ns(150);
        expect_state(RX_REFRESH, TX_STATE_QUIET, 1'b0);
      end
    join
    wait_far_quiet(500);
    wait_ns(50);

    far.request_refresh(8);
    wait_ns(300);
    far.request_wake();
    wait_release(2000, "wake during refresh");

    // a wake straight after a sleep, detect staying high, on offsets in the next hunt group: the lanes hunt
    // again after the SLEEP marker and must release within one rapid period more than a wake from quiet,
    // where lanes that kept their old lock would first lose it to three missed markers
    wait_ns(200);
    far.request_sleep();
    far.request_wake();
    wait_release_end(1000, "sleep before a new wake");
    for (int n = 0; n < LANES; n++) begin
      offset[n] = (offset[n] + HUNT_OFFSETS + 5) % WORD_BITS;
    end
    begin
      realtime start = $realtime;
      wait_release(2000, "wake straight after a sleep");
      if ($realtime - start > wake_bound_ns(offset, delay, core_period, LANE_PERIOD, 1)) begin
        fail($sformatf("wake straight after a sleep took %0.1f ns, the bound is %0.1f ns", $realtime - start,
                       wake_bound_ns(offset, delay, core_period, LANE_PERIOD, 1)));
      end
      $display("wake straight after a sleep: %0.1f ns", $realtime - start);
    end
    rx_wake_after_short_quiet();
    rx_wake_after_noisy_quiet(SHORT_QUIET_WORDS, 1'b0);
    rx_wake_after_noisy_quiet(LONG_QUIET_WORDS, 1'b1);
  endtask

  // A rule's own failure is printed past the print limit too, so that a flood of scoreboard failures
  // cannot hide which check found the fault.
  function automatic void rx_fail(string message);
    fail(message);
    if (failures > failure_print_limit) begin
      $display("BENCH FAIL %0.1f ns %s", $realtime, message);
    end
  endfunction

  localparam real RX_WAKE_LIMIT_NS = 2000.0;
  localparam int SHORT_QUIET_WORDS = 200;
  localparam int LONG_QUIET_WORDS = 1800;

  // The far end sleeps and wakes again 200 words into its quiet while every detect stays high, so the
  // receiver sees no detect edge. Every lane hunts in group 1, whose fast-pass dwell after the SLEEP
  // marker lies within the quiet, and the release must still come within the wake limit of the first
  // WAKE marker at the pins.
  task automatic rx_wake_after_short_quiet();
    realtime woken;
    far.request_sleep();
    wait_release_end(1000, "sleep before the group-1 wake");
    wait_far_quiet(500);
    wait_ns(50);
    set_line('{17, 30, 22, 16, 27, 19, 31, 24}, '{0, 20, 7, 13, 4, 17, 10, 2});
    far.request_wake();
    wait_release(2000, "wake in hunt group 1");
    wait_ns(100);

    // sleep marker and fill, then the quiet with detect high, then the wake
    far.request_sleep();
    while (far.state != FAR_SLEEP) begin
      @(negedge core_clk);
    end
    far.push_fill(SHORT_QUIET_WORDS, 1'b1);
    far.request_wake();
    while (far.state != FAR_WAKE) begin
      @(negedge core_clk);
      if (rx_detect != '1) begin
        fail($sformatf("short quiet: detect %b fell during the quiet", rx_detect));
        break;
      end
    end
    woken = $realtime;
    if (board.releasing || !board.ended_by_sleep) begin
      fail("short quiet: the output did not end at the SLEEP marker");
    end

    while (!board.releasing && $realtime - woken < RX_WAKE_LIMIT_NS) begin
      @(negedge core_clk);
    end
    if (!board.releasing) begin
      rx_fail($sformatf("wake %0d words after a SLEEP marker with detect high: no release within %0.0f ns %s",
                        SLEEP_FILL_WORDS + SHORT_QUIET_WORDS, RX_WAKE_LIMIT_NS,
                        "of the first WAKE marker (wake limit, slept state)"));
    end else begin
      $display("wake %0d words after a SLEEP marker with detect high: released %0.1f ns after the first WAKE marker",
               SLEEP_FILL_WORDS + SHORT_QUIET_WORDS, $realtime - woken);
    end
  endtask

  // The same wake on the same line, but the quiet after the 16 fill words carries random words. No zero
  // run restarts the fast pass, so the first fast pass after the SLEEP marker dwells on group 1 during the
  // noise, and the WAKE markers must still be found by fast passes. The long quiet of 1,800 words lets
  // three fast passes dwell on group 1 before the first WAKE marker, so a hunt that gives up fast passes
  // after one to three of them misses the wake. Its quiet and wake together outlast WAKE_LIMIT, so
  // EVENTS.wake_late must then be set although the release comes within the wake limit.
  task automatic rx_wake_after_noisy_quiet(input int noise_words, input bit late);
    realtime woken;
    bit [31:0] events;
    bit [31:0] wake_time;
    string what = $sformatf("wake after a SLEEP marker, %0d zero and %0d random words with detect high",
                            SLEEP_FILL_WORDS, noise_words);

    wait_ns(100);
    clear_events();

    // sleep marker and zero fill, then the noise, then the wake
    far.request_sleep();
    while (far.state != FAR_SLEEP) begin
      @(negedge core_clk);
    end
    far.push_noise(noise_words);
    far.request_wake();
    while (far.state != FAR_WAKE) begin
      @(negedge core_clk);
      if (rx_detect != '1) begin
        fail($sformatf("noisy quiet: detect %b fell during the quiet", rx_detect));
        break;
      end
    end
    woken = $realtime;
    if (board.releasing || !board.ended_by_sleep) begin
      fail("noisy quiet: the output did not end at the SLEEP marker");
    end

    // a slow pass would release about 29 us after the first WAKE marker, so the wait ends at the wake limit
    while (!board.releasing && $realtime - woken < RX_WAKE_LIMIT_NS) begin
      @(negedge core_clk);
    end
    if (!board.releasing) begin
      rx_fail($sformatf("%s: no release within %0.0f ns of the first WAKE marker (wake limit, slept state)", what,
                        RX_WAKE_LIMIT_NS));
    end else begin
      $display("%s: released %0.1f ns after the first WAKE marker", what, $realtime - woken);
    end

    // WAKE_TIME is read only after a release, since it holds the count of the last wake that released
    wait_ns(100);
    reg_read(REG_EVENTS, events);
    if (events[EVENT_WAKE_LATE] != late) begin
      string span = late ? string'("outlast") : string'("stay under");
      rx_fail($sformatf("%s: EVENTS %h, expected wake_late %b because the quiet and the wake together %s WAKE_LIMIT",
                        what, events, late, span));
    end else if (board.releasing) begin
      reg_read(REG_WAKE_TIME, wake_time);
      $display("%s: EVENTS %h, WAKE_TIME %0d cycles", what, events, wake_time);
    end
  endtask

  // Lanes 5, 6 and 7 hunt in group 7 and lag the first detecting lane by 28, 29 and 30 words, so their
  // WAKE markers meet the last compares of the fast pass's dwell on group 7. A lock found there is a
  // fast-pass lock.
  task automatic rx_group7_fast_lock();
    string what = "wake with group-7 lanes lagging by 28 to 30 words";
    set_line('{3, 20, 37, 54, 71, 121, 114, 126}, '{0, 1, 2, 0, 3, 28, 29, 30});
    far.request_wake();
    wait_release(2000, what);
    expect_fast_locks(what);
  endtask

  task automatic expect_fast_locks(input string what);
    bit [31:0] value;
    for (int n = 0; n < LANES; n++) begin
      reg_read(lane_register(n, LANE_STATUS), value);
      if (!value[0] || lane_status_offset(value) != offset[n]) begin
        fail($sformatf("%s: lane %0d status %h: locked %0d at offset %0d, the line has offset %0d", what, n, value,
                       value[0], lane_status_offset(value), offset[n]));
      end
      if (value[1]) begin
        rx_fail($sformatf("%s: lane %0d LANE_STATUS %h: slow pass set, a fast pass must find this lock (offset %0d, lag %0d words)",
                          what, n, value, offset[n], delay[n]));
      end
    end
  endtask

  // The far end wakes or refreshes from quiet after a core reset and sends its SLEEP marker before
  // some or all lanes have locked. Only the lanes that locked deliver the marker. The quiet after it
  // carries random words with every detect high and outlasts the first fast pass, and the WAKE markers
  // that follow must still be found by fast passes on every lane. Lanes whose markers are corrupted
  // until the sleep find no marker in the first fast pass. With every lane in groups 2 to 7 the first
  // block's markers and the SLEEP marker pass before the hunt or during its group-0 dwell, so no lane
  // locks before the wake.
  localparam int EARLY_QUIET_WORDS = 700;

  task automatic rx_wake_after_early_sleep(input int refresh_blocks, input real sleep_ns, input int offsets [LANES],
                                           input bit [7:0] unlocked, input bit [7:0] corrupted);
    bit [31:0] value;
    bit [7:0] locked;
    real span;
    string first = refresh_blocks > 0 ?
                   $sformatf("a refresh of %0d block%s", refresh_blocks, refresh_blocks > 1 ? string'("s") : string'("")) :
                   sleep_ns > 0.0 ? $sformatf("a wake of %0.0f ns", sleep_ns) : string'("a wake of one block");
    string what = $sformatf("wake after %s ended by a SLEEP marker with lanes %b unlocked, %0d random words", first,
                            unlocked, EARLY_QUIET_WORDS);

    far.request_sleep();
    wait_release_end(1000, $sformatf("sleep before the %s", what));
    wait_far_quiet(1000);
    wait_ns(50);
    tx_restart(what);
    set_line(offsets, '{0, 7, 13, 3, 20, 10, 16, 5});
    far.clear_rules();
    for (int n = 0; n < LANES; n++) begin
      if (corrupted[n]) begin
        far.add_rule(ERROR_MARKER, n, 0, RAPID_WAKE_BLOCKS, 0, pattern_errors(8, n, 1'b0, n));
      end
    end

    // the first wake or refresh, its sleep timed from the first detect
    measure_wakes = 1'b0;
    if (refresh_blocks > 0) begin
      far.request_refresh(refresh_blocks);
    end else begin
      far.request_wake();
    end
    while (rx_detect == '0) begin
      @(negedge core_clk);
    end
    if (refresh_blocks == 0) begin
      wait_ns(sleep_ns);
      far.request_sleep();
    end
    while (far.state != FAR_SLEEP) begin
      @(negedge core_clk);
    end
    far.clear_rules();
    far.push_noise(EARLY_QUIET_WORDS);

    // the test holds only if the lanes named are unlocked and another lane delivered the SLEEP marker
    wait_ns(60);
    reg_read(REG_STATUS, value);
    locked = status_locked(value);
    if ((locked & unlocked) != 8'h00 || (unlocked != 8'hFF && locked == 8'h00)) begin
      fail($sformatf("%s: STATUS %h in the quiet, expected lanes %b unlocked and another lane locked", what, value,
                     unlocked));
    end
    if (unlocked == 8'hFF && status_rx_state(value) != RX_WAKING) begin
      fail($sformatf("%s: STATUS %h in the quiet, expected the receive state waking", what, value));
    end
    expect_wake_from_noise(what);
    span = $realtime - wake_start;
    if (unlocked == 8'hFF && board.releasing) begin
      expect_fast_locks(what);
      expect_wake_count(what, span);
    end
    measure_wakes = 1'b1;
  endtask

  // No slept state restarts the wake count after a SLEEP marker that no lane delivered, so it runs from
  // the first detect through the quiet, and wake_late is set only where that whole span reached WAKE_LIMIT.
  task automatic expect_wake_count(input string what, input real span_ns);
    bit [31:0] wake_time;
    bit [31:0] limit;
    bit [31:0] events;
    bit late;
    reg_read(REG_WAKE_TIME, wake_time);
    reg_read(REG_EVENTS, events);
    void'(registers.predict(REG_WAKE_LIMIT, limit));
    if (wake_time[15:0] * core_period > span_ns + 5.0 || wake_time[15:0] * core_period < span_ns - 40.0) begin
      fail($sformatf("%s: WAKE_TIME reads %0d core cycles against %0.1f ns from the first detect to the release", what,
                     wake_time[15:0], span_ns));
    end
    late = wake_time[15:0] > limit[15:0];
    if (events[EVENT_WAKE_LATE] != late && wake_time[15:0] != limit[15:0]) begin
      rx_fail($sformatf("%s: EVENTS %h, expected wake_late %b with WAKE_TIME %0d against WAKE_LIMIT %0d", what, events,
                        late, wake_time[15:0], limit[15:0]));
    end
    if (events[7:1] != '0) begin
      fail($sformatf("%s: EVENTS %h, expected no error event", what, events));
    end
    $display("%s: %0.1f ns from the first detect to the release, WAKE_TIME %0d cycles, EVENTS %h", what, span_ns,
             wake_time[15:0], events);
  endtask

  // After released data the far end sleeps, and its quiet carries random words with every detect high.
  // 100 ns after the output has stopped at the SLEEP row one lane is upset: its rx reset is low for 50 ns,
  // or its rx clock stops for 300 ns. The far end wakes 900 words after the upset ends, past a fast pass
  // that would start there, and every lane must find the WAKE markers by fast passes.
  localparam real UPSET_DELAY_NS = 100.0;
  localparam real UPSET_RESET_NS = 50.0;
  localparam real UPSET_CLOCK_NS = 300.0;
  localparam int UPSET_LEAD_WORDS = 600;
  localparam int UPSET_QUIET_WORDS = 900;

  task automatic rx_wake_after_quiet_upset(input int lane, input bit clock_stop);
    string what = clock_stop ?
                  $sformatf("wake %0d random words after rx%0d_clk stopped for %0.0f ns in the quiet", UPSET_QUIET_WORDS,
                            lane, UPSET_CLOCK_NS) :
                  $sformatf("wake %0d random words after rx%0d_rst_n was low for %0.0f ns in the quiet",
                            UPSET_QUIET_WORDS, lane, UPSET_RESET_NS);

    // an output left stopped by a failed wake before is released again from quiet first
    if (!board.releasing) begin
      far.request_sleep();
      wait_far_quiet(1000);
      wait_ns(50);
      far.request_wake();
      wait_release(2000, $sformatf("wake from quiet before the %s", what));
    end

    wait_ns(100);
    far.request_sleep();
    while (far.state != FAR_SLEEP) begin
      @(negedge core_clk);
    end
    far.push_noise(UPSET_LEAD_WORDS);
    wait_release_end(1000, what);
    if (!board.ended_by_sleep) begin
      fail($sformatf("%s: the output did not end at the SLEEP marker", what));
    end
    wait_ns(UPSET_DELAY_NS);

    if (clock_stop) begin
      @(negedge rx_clk[lane]);
      #0.1;
      rx_run[lane] = 1'b0;
      wait_ns(UPSET_CLOCK_NS);
      rx_run[lane] = 1'b1;
    end else begin
      rx_rst_n[lane] = 1'b0;
      wait_ns(UPSET_RESET_NS);
      rx_rst_n[lane] = 1'b1;
    end
    if (far.pending.size() >= UPSET_QUIET_WORDS) begin
      fail($sformatf("%s: %0d words of the quiet still pending after the upset", what, far.pending.size()));
    end
    far.push_noise(UPSET_QUIET_WORDS - far.pending.size());
    expect_wake_from_noise(what);
  endtask

  // The far end wakes once the quiet already pending has been sent, with every detect high throughout.
  // A slow pass would release tens of microseconds later, so the wait ends at the wake limit.
  task automatic expect_wake_from_noise(input string what);
    realtime woken;
    far.request_wake();
    while (far.state != FAR_WAKE) begin
      @(negedge core_clk);
      if (rx_detect != '1) begin
        fail($sformatf("%s: detect %b fell during the quiet", what, rx_detect));
        break;
      end
    end
    woken = $realtime;
    if (board.releasing) begin
      fail($sformatf("%s: data released before the first WAKE marker", what));
    end

    while (!board.releasing && $realtime - woken < RX_WAKE_LIMIT_NS) begin
      @(negedge core_clk);
    end
    if (!board.releasing) begin
      rx_fail($sformatf("%s: no release within %0.0f ns of the first WAKE marker (wake limit)", what, RX_WAKE_LIMIT_NS));
    end else begin
      $display("%s: released %0.1f ns after the first WAKE marker", what, $realtime - woken);
    end
  endtask

  // A core reset in data mode with every detect high, and the lanes at random offsets in groups 1 to 7.
  // The far end sleeps some microseconds later, before its next NORMAL marker, so no lane has locked and
  // none delivers the SLEEP marker. It wakes after a quiet of random words, and every lane must find the
  // WAKE markers by fast passes, since a slow pass begun after the first fast pass would still dwell on
  // group 0. No slept state restarts the wake count, so it runs from the reset through the quiet.
  localparam int RESET_SPREAD_WORDS = 20;

  task automatic rx_wake_after_reset_sleep();
    int offsets [LANES];
    int delays [LANES];
    int reset_ns = $urandom_range(130, 30);
    int lead_ns = $urandom_range(2000, 100);
    int sleep_ns = $urandom_range(8000, 2000);
    int quiet_words = $urandom_range(1100, 700);
    realtime normal_due;
    realtime reset_end;
    real span;
    bit [31:0] value;
    string lanes = "";
    string what = $sformatf("wake after a core reset of %0d ns in data mode, a sleep %0d ns later and %0d random words",
                            reset_ns, sleep_ns, quiet_words);

    foreach (offsets[n]) begin
      offsets[n] = $urandom_range(WORD_BITS - 1, HUNT_OFFSETS);
      delays[n] = $urandom_range(RESET_SPREAD_WORDS, 0);
      lanes = {lanes, $sformatf(" %0d/%0d", offsets[n], delays[n])};
    end
    $display("%s: offset/delay of lanes 0 to 7:%s", what, lanes);

    // link up, then the reset a while after the far end's first NORMAL marker
    far.rapid_blocks = RAPID_WAKE_BLOCKS;
    far.clear_rules();
    set_line(offsets, delays);
    measure_wakes = 1'b0;
    far.request_wake();
    wait_release(2000, $sformatf("wake before the %s", what));
    measure_wakes = 1'b1;
    while (far.state != FAR_DATA) begin
      @(negedge core_clk);
    end
    normal_due = $realtime + NORMAL_PERIOD_WORDS * LANE_PERIOD;
    wait_ns(lead_ns);
    board.stop_allowed = 1'b1;
    pulse(RESET_CORE, 0, reset_ns);
    reset_end = $realtime;
    wait_port_ready(20, what);
    $display("%s: next NORMAL marker %0.1f us after the reset", what, (normal_due - reset_end) / 1000.0);

    // the case holds only while no lane has locked
    wait_ns(reset_end + sleep_ns - 100.0 - $realtime);
    reg_read(REG_STATUS, value);
    if (status_locked(value) != 8'h00 || status_rx_state(value) != RX_WAKING) begin
      fail($sformatf("%s: STATUS %h before the sleep, expected the receive state waking with no lane locked", what,
                     value));
    end
    if (reset_end + sleep_ns > $realtime) begin
      wait_ns(reset_end + sleep_ns - $realtime);
    end

    far.request_sleep();
    while (far.state != FAR_SLEEP) begin
      @(negedge core_clk);
    end
    far.push_noise(quiet_words);
    expect_wake_from_noise(what);
    span = $realtime - reset_end;
    if (board.releasing) begin
      expect_fast_locks(what);
      expect_wake_count(what, span);
    end
    board.stop_allowed = 1'b0;
  endtask

  // Once the far end is in data mode one lane, whose offset lies in groups 1 to 7, is reset. Its fast pass
  // finds no marker, and its slow pass then dwells on group 0 for a whole normal period. The far end sleeps,
  // the other lanes deliver the SLEEP marker, and the rise of the fast-hunt level must restart the slow
  // pass as a fast one. A lane left in its slow pass would still be at group 0 when the WAKE markers come
  // after a short quiet of random words, and would lock tens of microseconds later. The quiet is kept short
  // so that the first WAKE marker, 57 words after the SLEEP marker, meets the first dwell on group 0 of the
  // fast passes that the SLEEP marker and the level start, and every lane locks within that pass.
  localparam int RESTART_QUIET_WORDS = 40;

  task automatic rx_slow_pass_restart(input int lane);
    bit [31:0] value;
    string what = $sformatf("wake after a SLEEP marker that met the slow pass of lane %0d (offset %0d)", lane,
                            offset[lane]);

    // clean markers and codewords for the wake that follows
    far.clear_rules();
    while (far.state != FAR_DATA) begin
      @(negedge core_clk);
    end
    wait_ns(50);

    board.stop_allowed = 1'b1;
    pulse(RESET_RX, lane, 5);
    wait_release_end(300, what);
    board.stop_allowed = 1'b0;

    // the case holds only if the lane has left its fast pass without a lock while the others stay locked
    wait_ns(fast_pass_words() * LANE_PERIOD + 100.0);
    reg_read(lane_register(lane, LANE_STATUS), value);
    if (value[1:0] != 2'b10) begin
      fail($sformatf("%s: LANE_STATUS %h before the sleep, expected the lane unlocked in a slow pass", what, value));
    end
    reg_read(REG_STATUS, value);
    if (status_rx_state(value) != RX_WAKING || status_locked(value) != ~(8'h01 << lane)) begin
      fail($sformatf("%s: STATUS %h before the sleep, expected the receive state waking with every other lane locked",
                     what, value));
    end

    far.request_sleep();
    while (far.state != FAR_SLEEP) begin
      @(negedge core_clk);
    end
    far.push_noise(RESTART_QUIET_WORDS);

    // the level reaches the hunt about 25 ns after the first lane's SLEEP marker
    fork
      begin
        wait_ns(50);
        reg_read(lane_register(lane, LANE_STATUS), value);
        if (value[1]) begin
          rx_fail($sformatf("%s: LANE_STATUS %h 50 ns after the SLEEP marker, expected a fast pass once the %s",
                            what, value, "fast-hunt level has risen"));
        end
      end
      expect_wake_from_noise(what);
    join
    expect_fast_locks(what);
  endtask

  // With the far end in its rapid phase a lane whose clock stops has missed its third marker at most three
  // rapid periods later. The bound allows one rapid period more for a lane that counts its misses without
  // its own clock, and 50 ns for the lane and north pipelines.
  localparam real LOST_LOCK_NS = real'((LOCK_MISS_LIMIT + 1) * RAPID_PERIOD_WORDS) * LANE_PERIOD + 50.0;
  localparam real CLOCK_ABSENT_NS = 541.0;

  // In the rapid phase the clock comes back so that a marker is captured on its 16th rx edge. The lane is
  // still held in re-hunt then, so that marker must not lock it, and STATUS is read while the next
  // marker is still on its way.
  localparam int RETURN_MARKER_EDGE = 16;
  localparam real RETURN_STATUS_NS = 20.0;

  // Restarts a stopped rx clock so that the lane captures a marker word on the given edge after the
  // return, and gives the time of that edge. The marker's index is taken from another lane's line.
  task automatic return_before_marker(input int lane, input int capture_edge, output realtime captured);
    int reference = (lane == 0) ? 1 : 0;
    longint marker;
    longint first_edge;
    @(marker_driven[reference]);
    marker = longint'($floor(($realtime - rx_phase[reference]) / LANE_PERIOD)) - delay[reference];
    first_edge = marker + delay[lane] + 2 - capture_edge;
    while (rx_phase[lane] + (real'(first_edge) - 0.5) * LANE_PERIOD < $realtime + 1.0) begin
      marker += RAPID_PERIOD_WORDS;
      first_edge += RAPID_PERIOD_WORDS;
    end
    #(rx_phase[lane] + (real'(first_edge) - 0.5) * LANE_PERIOD - $realtime);
    rx_run[lane] = 1'b1;
    captured = rx_phase[lane] + real'(first_edge + capture_edge - 1) * LANE_PERIOD;
  endtask

  // One lane's recovered clock stops while data is released, its detect falling with it or staying high.
  // Once the clock is back every released row must be the one due. In the far end's rapid phase the lane
  // must also lose its lock within the bound, stop the output and release again. In data mode the lock
  // may last three normal periods, so only the rows are checked.
  task automatic rx_lost_clock(input int lane, input bit detect_kept, input real absent_ns, input bit rapid);
    realtime stopped;
    realtime start;
    int failures_before;
    longint episodes;
    realtime captured;
    bit out_of_order = 1'b0;
    bit [31:0] value;
    string what = $sformatf("rx%0d clock absent for %0.0f ns in %s mode, detect %s", lane, absent_ns,
                            rapid ? string'("rapid") : string'("data"), detect_kept ? string'("high") : string'("low"));

    clear_events();
    board.stop_allowed = 1'b1;
    @(negedge rx_clk[lane]);
    #0.1;
    rx_run[lane] = 1'b0;
    if (!detect_kept) begin
      rx_detect[lane] = 1'b0;
    end
    stopped = $realtime;
    episodes = board.episodes;

    if (rapid) begin
      wait_ns(LOST_LOCK_NS);
      if (fec_rx_lpi !== 1'b1 || board.releasing) begin
        rx_fail($sformatf("%s: fec_rx_lpi %b %0.0f ns after the stop, the lane must have lost lock to missed markers",
                          what, fec_rx_lpi, LOST_LOCK_NS));
      end
      fork
        expect_no_release(stopped + absent_ns - $realtime, $sformatf("%s, lock lost to missed markers", what));
        begin
          reg_read(REG_EVENTS, value);
          if (!value[EVENT_LOCK_LOST]) begin
            rx_fail($sformatf("%s: EVENTS %h without lock_lost %0.0f ns after the stop", what, value, LOST_LOCK_NS));
          end
          if (!detect_kept) begin
            bit [7:0] locked;
            reg_read(REG_STATUS, value);
            locked = status_locked(value);
            if (status_rx_state(value) != RX_WAKING || locked[lane]) begin
              rx_fail($sformatf("%s: STATUS %h, expected waking with lane %0d unlocked", what, value, lane));
            end
          end
        end
      join
    end
    if ($realtime < stopped + absent_ns) begin
      wait_ns(stopped + absent_ns - $realtime);
    end

    // the clock and detect come back with the far end in the same mode
    if (rapid) begin
      return_before_marker(lane, RETURN_MARKER_EDGE, captured);
      start = $realtime;
      wait_ns(captured + RETURN_STATUS_NS - $realtime);
      reg_read(REG_STATUS, value);
      if (status_locked(value) & (8'd1 << lane)) begin
        rx_fail($sformatf("%s: STATUS %h, lane %0d locked on the marker taken at rx edge %0d after the clock came back, %s",
                          what, value, lane, RETURN_MARKER_EDGE, "where the lane must still be held in re-hunt"));
      end
    end else begin
      rx_run[lane] = 1'b1;
      start = $realtime;
    end
    failures_before = failures;
    if (rapid) begin
      while (!(board.releasing && board.episodes > episodes) && $realtime - start < RX_WAKE_LIMIT_NS) begin
        @(negedge core_clk);
      end
      if (!(board.releasing && board.episodes > episodes)) begin
        rx_fail($sformatf("%s: no new release within %0.0f ns after the clock came back", what, RX_WAKE_LIMIT_NS));
      end
    end

    // each beat is compared half a cycle before the scoreboard takes it, so that this rule's line comes first
    start = $realtime;
    while ($realtime - start < (rapid ? 200 : 600)) begin
      @(posedge core_clk);
      #0.1;
      if (!out_of_order && fec_rx_valid === 1'b1 && board.releasing && board.position + 1 < far.rows.size() &&
          fec_rx_data !== far.rows[board.position + 1].words) begin
        out_of_order = 1'b1;
        rx_fail($sformatf("%s: beat after the clock came back is not word %0d of block %0d, released rows must be the ones due",
                          what, far.rows[board.position + 1].index, far.rows[board.position + 1].block));
      end
    end
    if (!out_of_order && failures != failures_before) begin
      rx_fail($sformatf("%s: %0d failed row checks after the clock came back, released rows must be the ones due",
                        what, failures - failures_before));
    end
    board.stop_allowed = 1'b0;
  endtask

  // first in data mode after the last wake, then in a rapid phase long enough for lost locks to be regained
  task automatic rx_lost_clocks();
    while (far.state != FAR_DATA) begin
      @(negedge core_clk);
    end
    wait_ns(100);
    rx_lost_clock(3, 1'b1, CLOCK_ABSENT_NS, 1'b0);

    far.request_sleep();
    wait_release_end(1000, "sleep before the lost clocks");
    wait_far_quiet(500);
    wait_ns(50);
    far.rapid_blocks = 250;
    far.request_wake();
    wait_release(2000, "wake before the lost clocks");
    rx_lost_clock(3, 1'b1, CLOCK_ABSENT_NS, 1'b1);
    rx_lost_clock(2, 1'b0, 700.0, 1'b1);
  endtask

  task automatic test_lowpower();
    distinct_phases();
    set_line('{2, 13, 27, 38, 9, 21, 30, 45}, '{0, 1, 2, 0, 1, 2, 0, 1});
    power_up();
    wait_ns(30);
    reg_write_checked(REG_REFRESH_INTERVAL, 32'd2);
    reg_write_checked(REG_REFRESH_LENGTH, 32'd150);
    fork
      transmit_low_power();
      receive_low_power();
    join

    // the far end sleeps, and the transmitter starts again from core resets
    far.request_sleep();
    wait_release_end(1000, "sleep before the transmit lockstep tests");
    wait_far_quiet(500);
    tx_lockstep_refresh();
    tx_rejoin_refresh_end();
    tx_rejoin_wake();
  endtask

  // pattern errors spread over the 16 six-bit chunks of the pattern, singly or in pairs
  function automatic word_t pattern_errors(int count, int first_chunk, bit pairs, int shift);
    word_t mask = '0;
    int chunks = pairs ? count / 2 : count;
    for (int e = 0; e < chunks; e++) begin
      int chunk = (first_chunk + e * (16 / chunks)) % 16;
      mask[32 + 6 * chunk + (shift + e) % 5] = 1'b1;
      if (pairs) begin
        mask[33 + 6 * chunk + (shift + e) % 5] = 1'b1;
      end
    end
    return mask;
  endfunction

  task automatic wait_block(input int block);
    while (far.block_number <= block) begin
      @(negedge core_clk);
    end
  endtask

  // at the largest tolerance (7) and a miss limit of 1, each step drops every lock with a marker of 8
  // errors at the old offsets, moves every lane to the next offset of group 0, and locks there on a marker
  // of exactly 7 errors, so each lane's compare at each of the 16 offsets of a group must count exactly.
  // On even steps the marker of 8 errors also meets the new offset during the hunt's group-0 dwell, and
  // the lock waits for the next dwell on group 0 a full fast pass later, in a second fast pass or in the
  // slow pass that follows.
  task automatic test_tolerance();
    bit [31:0] value;
    bit [15:0] markers;
    int first;
    int lock_block;
    distinct_phases();
    set_line('{0, 1, 2, 3, 4, 5, 6, 7}, '{0, 1, 0, 2, 1, 0, 2, 1});
    power_up();
    for (int n = 0; n < LANES; n++) begin
      reg_write_checked(lane_register(n, LANE_CONTROL), 32'h17);
    end
    far.request_refresh(250);
    wait_ns(400);
    expect_state(RX_REFRESH, TX_STATE_QUIET);

    for (int step = 0; step < HUNT_OFFSETS; step++) begin
      bit hunt_check = step % 2 == 0;
      first = far.block_number + 1;
      far.drop_rules_before(far.block_number - 1);
      lock_block = hunt_check ? first + HUNT_GROUPS + 1 : first + 1;
      for (int n = 0; n < LANES; n++) begin
        int chunk = (step + 3 * n) % 16;
        far.add_rule(ERROR_MARKER, n, first, first, 0, pattern_errors(8, chunk, step % 4 == 0, step + n));
        if (hunt_check) begin
          far.add_rule(ERROR_MARKER, n, first + 1, first + 1, 0, pattern_errors(8, chunk + 1, step % 4 != 0, step + n + 1));

          // while the lane hunts in group 0 after the first marker, a marker of 8 errors in pairs meets each
          // of the group's 16 compares inside the refresh block's zero words, at the lane's new offset
          for (int i = 0; i < HUNT_OFFSETS; i++) begin
            automatic int position = (i - (n + step + 1) % HUNT_OFFSETS + WORD_BITS) % WORD_BITS;
            far.add_placed_word(n, first, WORD_BITS * (22 + 4 * i) + position,
                                build_marker(KIND_WAKE, 8'(i)) ^ pattern_errors(8, i + step / 2, 1'b1, i + n));
          end
        end
        far.add_rule(ERROR_MARKER, n, lock_block, lock_block + 1, 0, pattern_errors(7, chunk + 2, 1'b0, step + 2 * n));
      end

      // the first marker reaches the lanes at their old offsets, the rest at new ones
      wait_block(first);
      wait_ns(20);
      for (int n = 0; n < LANES; n++) begin
        offset[n] = (n + step + 1) % HUNT_OFFSETS;
      end
      if (hunt_check) begin
        wait_block(first + 1);
        wait_ns(30);
        reg_read(REG_STATUS, value);
        if (status_locked(value) != 8'h00) begin
          fail($sformatf("tolerance step %0d: lanes %b locked on a marker with 8 errors", step, status_locked(value)));
        end
      end
      wait_block(lock_block);
      wait_ns(30);
      reg_read(REG_STATUS, value);
      if (status_locked(value) != 8'hFF) begin
        fail($sformatf("tolerance step %0d: lanes locked %b after a marker with 7 errors", step, status_locked(value)));
      end
    end

    expect_offsets();

    // a miss limit of 5: four missed markers keep the lock, the fifth drops it
    for (int n = 0; n < LANES; n++) begin
      reg_write_checked(lane_register(n, LANE_CONTROL), 32'h57);
    end
    first = far.block_number + 1;
    wait_block(first);
    wait_ns(20);
    for (int n = 0; n < LANES; n++) begin
      offset[n] = (offset[n] + 1) % HUNT_OFFSETS;
    end
    wait_block(first + 4);
    wait_ns(30);
    reg_read(REG_STATUS, value);
    if (status_locked(value) != 8'hFF) begin
      fail($sformatf("miss limit 5: lanes locked %b after four missed markers", status_locked(value)));
    end
    wait_block(first + 5);
    wait_ns(30);
    reg_read(REG_STATUS, value);
    if (status_locked(value) != 8'h00) begin
      fail($sformatf("miss limit 5: lanes locked %b after five missed markers", status_locked(value)));
    end
    wait_block(first + 7);
    expect_offsets();

    // every lane locked and lost lock on the same markers, so with the line quiet they delivered as many
    far.request_sleep();
    wait_far_quiet(1000);
    for (int n = 0; n < LANES; n++) begin
      reg_read(lane_register(n, LANE_COUNTS), value);
      if (value[31:16] != HUNT_OFFSETS + 1) begin
        fail($sformatf("lane %0d lost lock %0d times, expected %0d", n, value[31:16], HUNT_OFFSETS + 1));
      end
      if (n == 0) begin
        markers = value[15:0];
      end else if (value[15:0] != markers) begin
        fail($sformatf("lane %0d delivered %0d markers, lane 0 %0d", n, value[15:0], markers));
      end
    end

    // Two writes in quiet, while the rx gates are closed: the second (tolerance 2) applies to the next
    // compares, so markers with 5 errors must not lock and markers with 2 errors then lock every lane.
    // The refresh opens on detects that were low, so the lanes hunt in fast passes only. Every lane
    // starts its hunt 43 core cycles (34 words) after the first detect, so each group-0 dwell meets the
    // marker of block 1 + 8k, and the lock waits for the first of these after the 2-error markers begin.
    wait_ns(100);
    for (int n = 0; n < LANES; n++) begin
      reg_write_checked(lane_register(n, LANE_CONTROL), 32'h35);
    end
    for (int n = 0; n < LANES; n++) begin
      reg_write_checked(lane_register(n, LANE_CONTROL), 32'h32);
    end
    first = HUNT_GROUPS + 3;
    lock_block = 1 + HUNT_GROUPS * ((first - 1 + HUNT_GROUPS - 1) / HUNT_GROUPS);
    far.clear_rules();
    for (int n = 0; n < LANES; n++) begin
      far.add_rule(ERROR_MARKER, n, 0, first - 1, 0, pattern_errors(5, n, 1'b0, n));
      far.add_rule(ERROR_MARKER, n, first, lock_block + HUNT_GROUPS + 3, 0, pattern_errors(2, n + 1, 1'b0, n));
    end
    far.request_refresh(lock_block + HUNT_GROUPS + 3);
    while (far.state != FAR_REFRESH) begin
      @(negedge core_clk);
    end
    wait_block(first - 1);
    wait_ns(30);
    reg_read(REG_STATUS, value);
    if (status_locked(value) != 8'h00) begin
      fail($sformatf("LANE_CONTROL written twice in quiet: lanes %b locked on markers with 5 errors at tolerance 2",
                     status_locked(value)));
    end
    wait_block(lock_block - 1);
    wait_ns(30);
    reg_read(REG_STATUS, value);
    if (status_locked(value) != 8'h00) begin
      fail($sformatf("LANE_CONTROL written twice in quiet: lanes %b locked by block %0d, before the group-0 dwell of a fast pass",
                     status_locked(value), lock_block - 1));
    end
    wait_block(lock_block);
    wait_ns(30);
    reg_read(REG_STATUS, value);
    if (status_locked(value) != 8'hFF) begin
      fail($sformatf("LANE_CONTROL written twice in quiet: lanes locked %b on markers with 2 errors at tolerance 2 by block %0d",
                     status_locked(value), lock_block));
    end
    expect_offsets();
  endtask

  // the far end is in data mode with normal markers only when the port leaves reset
  task automatic test_restart();
    realtime released;
    bit [31:0] value;
    print_wake = 1'b0;
    distinct_phases();
    set_line('{1, 4, 7, 10, 13, 15, 0, 8}, '{0, 1, 2, 0, 1, 2, 0, 1});

    // The first NORMAL marker falls in the group-0 dwell of the second fast pass, where a slow pass that
    // followed a single fast pass would find it as well, so only the slow-pass flag tells the two apart.
    far.start_in_data(fast_pass_words() / BLOCK_WORDS + 1);
    power_up();
    wait_release(3000, "restart in data mode");
    released = $realtime;
    $display("FIGURE restart_ns %0.1f", released - 20.0);
    for (int n = 0; n < LANES; n++) begin
      reg_read(lane_register(n, LANE_STATUS), value);
      if (!value[0] || value[1] || lane_status_offset(value) != offset[n]) begin
        fail($sformatf("restart: lane %0d status %h, expected locked in a fast pass at offset %0d", n, value, offset[n]));
      end
    end
  endtask

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period = period;
    end
    void'($value$plusargs("tx_phase_base=%f", tx_phase_base));
    void'($value$plusargs("tx_phase_step=%f", tx_phase_step));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    far = new();
    board = new(far);
    registers = new();
    for (int n = 0; n < LANES; n++) begin
      tx_check[n] = new(n);
    end
    case (test_name)
      "workload": watchdog_ns = 40000;
      "quiet": watchdog_ns = 4000;
      "wake_group7": watchdog_ns = 22000;
      "wake_groups": watchdog_ns = 22000;
      "skew_bound": watchdog_ns = 7000;
      "bit_errors": watchdog_ns = 8000;
      "resets": watchdog_ns = 52000;
      "registers": watchdog_ns = 14000;
      "errors": watchdog_ns = 16000;
      "lowpower": watchdog_ns = 40000;
      "restart": watchdog_ns = 5000;
      "tolerance": watchdog_ns = 22000;
      default: watchdog_ns = 1000;
    endcase
    case (test_name)
      "workload": test_workload();
      "quiet": test_quiet();
      "wake_group7": test_wake_group7();
      "wake_groups": test_wake_groups();
      "skew_bound": test_skew_bound();
      "bit_errors": test_bit_errors();
      "resets": test_resets();
      "registers": test_registers();
      "errors": test_errors();
      "lowpower": test_lowpower();
      "restart": test_restart();
      "tolerance": test_tolerance();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
