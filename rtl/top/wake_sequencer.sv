module wake_sequencer
  import isonoe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // line detect, asynchronous
  input  logic [LANES-1:0] rx_detect,

  // lane flags; the reset flags come from the rx and tx domains
  input  logic [LANES-1:0] lane_rx_reset,
  input  logic [LANES-1:0] lane_tx_reset,
  input  logic [LANES-1:0] lane_tx_quiet,

  // transmit side
  input  logic fec_tx_lpi,
  input  logic tx_block_start,

  // receive datapath
  input  logic rx_released,
  input  logic rx_checking,
  input  logic rx_refresh_seen,
  input  logic rx_sleep_done,
  input  logic [LANES-1:0] rx_sleep_marker,
  input  logic [LANES-1:0] rx_rapid_marker,
  input  logic rx_skew_error,
  input  logic rx_check_failed,
  input  logic rx_rehunt,
  input  logic rx_lock_lost,
  output logic rx_run,

  // settings and register accesses
  input  logic wake_enable,
  input  logic refresh_enable,
  input  logic [15:0] wake_limit,
  input  logic [15:0] refresh_interval,
  input  logic [15:0] refresh_length,
  input  logic [LANES-1:0] lane_access,

  // gates and lane controls
  output logic [REGIONAL_GATES-1:0] gate_request,
  output logic gate_rx_enable,
  output logic gate_tx_enable,
  output logic lane_rehunt,
  output logic lane_fast_hunt,
  output logic lane_tx_lpi,
  output logic lane_tx_refresh,

  // status and events
  output logic [2:0] rx_status,
  output logic [1:0] tx_status,
  output logic [LANES-1:0] lanes_detecting,
  output logic [15:0] wake_time,
  output logic [5:0] event_set
);

  localparam int OPEN_CYCLES = 8;
  localparam int REHUNT_HOLD = 24;
  localparam int REHUNT_PULSE = 16;
  localparam int CLOSE_CYCLES = 16;
  localparam int SLEPT_CYCLES = 16;
  localparam int DETECT_GRACE = 64;
  localparam int CORE_GATE_LAG = 16;
  localparam int TX_OPEN_CYCLES = 24;
  localparam int TX_ROOT_LEAD = 8;
  localparam int TX_SETTLE = 16;
  localparam int RAPID_WAKE_BLOCKS = 24;
  localparam int DETECT_LATENCY = 4;
  // one rapid period past the far end's rapid phase, in core cycles (1.28 a word)
  localparam int RAPID_PHASE_CYCLES = ((RAPID_WAKE_BLOCKS + 1) * RAPID_PERIOD_WORDS * 32 + 24) / 25;

  localparam logic [2:0] STATUS_QUIET = 3'd0;
  localparam logic [2:0] STATUS_WAKING = 3'd1;
  localparam logic [2:0] STATUS_REFRESH = 3'd2;
  localparam logic [2:0] STATUS_CHECKING = 3'd3;
  localparam logic [2:0] STATUS_DATA = 3'd4;

  localparam logic [1:0] TX_STATUS_QUIET = 2'd0;
  localparam logic [1:0] TX_STATUS_REFRESH = 2'd1;
  localparam logic [1:0] TX_STATUS_WAKE = 2'd2;
  localparam logic [1:0] TX_STATUS_DATA = 2'd3;

  typedef enum logic [2:0] {
    RX_QUIET,
    RX_OPEN,
    RX_WAKING,
    RX_REFRESH,
    RX_CHECKING,
    RX_DATA,
    RX_SLEPT,
    RX_CLOSE
  } rx_state_t;

  typedef enum logic [2:0] {
    TX_QUIET,
    TX_OPEN,
    TX_WAKE,
    TX_DATA,
    TX_SLEEP,
    TX_REFRESH,
    TX_REFRESH_END
  } tx_state_t;

  logic [LANES-1:0] detect_sync;
  logic [LANES-1:0] rx_reset_sync;
  logic [LANES-1:0] tx_reset_sync;
  logic any_detect;
  logic all_quiet;
  logic lpi_request;

  rx_state_t rx_state;
  rx_state_t rx_next;
  logic [6:0] rx_count;
  logic rx_core_need;
  logic rx_listening;
  logic rx_running_next;
  logic detect_lost;
  logic [4:0] rehunt_count;
  logic [4:0] rehunt_count_next;
  logic [15:0] wake_timer;
  logic wake_counting;
  logic wake_restart;
  logic late_reported;
  logic detect_was_low;
  logic wake_from_low;
  logic sleep_marker_seen;
  logic rapid_marker_seen;
  logic rapid_phase;
  logic [11:0] rapid_timer;

  tx_state_t tx_state;
  tx_state_t tx_next;
  logic [15:0] tx_count;
  logic tx_gate_open;
  logic tx_gate_open_next;
  logic tx_core_need;
  logic refresh_target;
  logic [5:0] refresh_prescale;
  logic [15:0] refresh_periods;
  logic refresh_due;
  logic [4:0] wake_blocks;

  logic [LANES-1:0] lane_need;
  logic [4:0] lane_lag [LANES];

  // synchronizers
  for (genvar n = 0; n < LANES; n++) begin : g_sync
    sync_2ff u_detect (
      .clk(clk),
      .d(rx_detect[n]),
      .q(detect_sync[n])
    );

    sync_2ff u_rx_reset (
      .clk(clk),
      .d(lane_rx_reset[n]),
      .q(rx_reset_sync[n])
    );

    sync_2ff u_tx_reset (
      .clk(clk),
      .d(lane_tx_reset[n]),
      .q(tx_reset_sync[n])
    );
  end

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes_detecting <= '0;
      any_detect <= 1'b0;
      all_quiet <= 1'b0;
      lpi_request <= 1'b1;
    end else begin
      lanes_detecting <= detect_sync;
      any_detect <= |detect_sync;
      all_quiet <= &lane_tx_quiet;
      lpi_request <= fec_tx_lpi;
    end
  end

  // receive state
  always_comb begin
    rx_next = rx_state;
    detect_lost = 1'b0;
    case (rx_state)
      RX_QUIET: begin
        if (any_detect && wake_enable) begin
          rx_next = RX_OPEN;
        end
      end
      RX_OPEN: begin
        if (!any_detect) begin
          rx_next = RX_CLOSE;
        end else if (rx_count == 7'(OPEN_CYCLES - 1)) begin
          rx_next = RX_WAKING;
        end
      end
      RX_WAKING, RX_REFRESH, RX_CHECKING: begin
        if (!any_detect) begin
          rx_next = RX_CLOSE;
        end else if (rx_sleep_done) begin
          rx_next = RX_SLEPT;
        end else if (rx_released) begin
          rx_next = RX_DATA;
        end else if (rx_checking) begin
          rx_next = RX_CHECKING;
        end else if (rx_refresh_seen) begin
          rx_next = RX_REFRESH;
        end else begin
          rx_next = RX_WAKING;
        end
      end
      RX_DATA: begin
        // with every detect low the output gets a short grace to reach the
        // sleep marker, which the last lane delivered just before its line went quiet
        if (!any_detect) begin
          if (rx_sleep_done) begin
            rx_next = RX_CLOSE;
          end else if (rx_count == 7'(DETECT_GRACE - 1)) begin
            rx_next = RX_CLOSE;
            detect_lost = 1'b1;
          end
        end else if (rx_sleep_done) begin
          rx_next = RX_SLEPT;
        end else if (rx_lock_lost || !rx_released) begin
          rx_next = RX_WAKING;
        end
      end
      RX_SLEPT: begin
        if (!any_detect) begin
          rx_next = RX_CLOSE;
        end else if (rx_count == 7'(SLEPT_CYCLES - 1)) begin
          rx_next = RX_WAKING;
        end
      end
      default: begin
        if (rx_count == 7'(CLOSE_CYCLES - 1)) begin
          rx_next = RX_QUIET;
        end
      end
    endcase
  end

  assign rx_listening = rx_next inside {RX_WAKING, RX_REFRESH, RX_CHECKING, RX_DATA, RX_SLEPT};
  assign rx_running_next = rx_next inside {RX_WAKING, RX_REFRESH, RX_CHECKING, RX_DATA};

  always_comb begin
    rehunt_count_next = rehunt_count;
    if (rx_state == RX_OPEN && rx_next == RX_WAKING) begin
      rehunt_count_next = 5'(REHUNT_HOLD);
    end else if (rx_rehunt && rx_running_next) begin
      rehunt_count_next = 5'(REHUNT_PULSE);
    end else if (rehunt_count != 5'd0) begin
      rehunt_count_next = rehunt_count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_state <= RX_QUIET;
      rx_count <= '0;
      rehunt_count <= '0;
      rx_core_need <= 1'b0;
      rx_run <= 1'b0;
      gate_rx_enable <= 1'b0;
      lane_rehunt <= 1'b1;
    end else begin
      rx_state <= rx_next;
      if (rx_next != rx_state || (rx_state == RX_DATA && any_detect)) begin
        rx_count <= '0;
      end else if (rx_count != 7'h7F) begin
        rx_count <= rx_count + 7'd1;
      end
      rehunt_count <= rehunt_count_next;
      rx_core_need <= rx_next != RX_QUIET;
      // an open rx gate stays open through closing, because the lanes must take the rehunt with their
      // rx clock running to drop their lock flags before the gates close
      gate_rx_enable <= rx_listening || (rx_next == RX_CLOSE && gate_rx_enable);
      rx_run <= rx_running_next && gate_request[GATE_DESKEW];
      lane_rehunt <= !rx_listening || rehunt_count_next != 5'd0;
    end
  end

  // fast hunt: after a SLEEP marker, or after detect was low, the far end leaves quiet only with WAKE
  // or REFRESH blocks, so every lane hunts in fast passes until the release, until every detect falls,
  // or until the rapid phase that follows the first rapid marker is over. A far end still unreleased
  // then is in data mode, where slow passes find its markers. The far end may sleep again after one
  // rapid block, before any lane can lock, so a wake that opens on a detect that was low raises the
  // level at once instead of waiting for a delivered SLEEP marker. A core reset counts as a low
  // detect: with detect high through it, the line up to the first marker that a lane finds is the
  // same whether the far end stayed in data mode or slept before any lane locked.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      detect_was_low <= 1'b1;
    end else if (rx_state == RX_OPEN && rx_next == RX_WAKING) begin
      detect_was_low <= 1'b0;
    end else if (!any_detect) begin
      detect_was_low <= 1'b1;
    end
  end

  assign wake_from_low = rx_state == RX_OPEN && rx_next == RX_WAKING && detect_was_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sleep_marker_seen <= 1'b0;
      rapid_marker_seen <= 1'b0;
      lane_fast_hunt <= 1'b0;
      rapid_phase <= 1'b0;
      rapid_timer <= '0;
    end else begin
      sleep_marker_seen <= |rx_sleep_marker;
      rapid_marker_seen <= |rx_rapid_marker;
      if (!rx_listening) begin
        lane_fast_hunt <= 1'b0;
      end else if (sleep_marker_seen || wake_from_low) begin
        lane_fast_hunt <= 1'b1;
      end else if (rx_next == RX_DATA && rx_state != RX_DATA) begin
        lane_fast_hunt <= 1'b0;
      end else if (rapid_timer == 12'(RAPID_PHASE_CYCLES - 1)) begin
        lane_fast_hunt <= 1'b0;
      end

      if (!lane_fast_hunt || sleep_marker_seen) begin
        rapid_phase <= 1'b0;
      end else if (rapid_marker_seen) begin
        rapid_phase <= 1'b1;
      end
      if (!rapid_phase) begin
        rapid_timer <= '0;
      end else begin
        rapid_timer <= rapid_timer + 12'd1;
      end
    end
  end

  // wake timer: restarts when a wake starts from quiet, refresh, data or sleep,
  // and stays at zero while only refresh markers arrive
  assign wake_restart = (rx_state == RX_QUIET && rx_next == RX_OPEN)
                     || (rx_next == RX_WAKING && rx_state inside {RX_REFRESH, RX_DATA, RX_SLEPT})
                     || rx_state == RX_REFRESH;
  assign wake_counting = rx_state inside {RX_OPEN, RX_WAKING, RX_CHECKING};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_timer <= '0;
      late_reported <= 1'b0;
      wake_time <= '0;
    end else begin
      // a wake from quiet starts with the detect synchronizer's latency already counted
      if (wake_restart) begin
        wake_timer <= (rx_state == RX_QUIET) ? 16'(DETECT_LATENCY) : 16'd0;
        late_reported <= 1'b0;
      end else if (wake_counting) begin
        if (wake_timer != 16'hFFFF) begin
          wake_timer <= wake_timer + 16'd1;
        end
        if (wake_timer >= wake_limit) begin
          late_reported <= 1'b1;
        end
      end
      if (rx_next == RX_DATA && rx_state != RX_DATA) begin
        wake_time <= wake_timer;
      end
    end
  end

  // transmit state
  always_comb begin
    tx_next = tx_state;
    case (tx_state)
      TX_QUIET: begin
        if (!lpi_request || (refresh_enable && refresh_due)) begin
          tx_next = TX_OPEN;
        end
      end
      TX_OPEN: begin
        if (tx_count == 16'd0) begin
          if (!lpi_request) begin
            tx_next = TX_WAKE;
          end else if (refresh_target) begin
            tx_next = TX_REFRESH;
          end else begin
            tx_next = TX_QUIET;
          end
        end
      end
      TX_WAKE: begin
        if (lpi_request) begin
          tx_next = TX_SLEEP;
        end else if (tx_block_start && wake_blocks == 5'(RAPID_WAKE_BLOCKS)) begin
          tx_next = TX_DATA;
        end
      end
      TX_DATA: begin
        if (lpi_request) begin
          tx_next = TX_SLEEP;
        end
      end
      TX_REFRESH: begin
        if (!lpi_request) begin
          tx_next = TX_WAKE;
        end else if (tx_count <= 16'd1) begin
          tx_next = TX_REFRESH_END;
        end
      end
      TX_REFRESH_END: begin
        if (!lpi_request) begin
          tx_next = TX_WAKE;
        end else if (tx_count == 16'd0 && all_quiet) begin
          tx_next = TX_QUIET;
        end
      end
      default: begin
        if (tx_count == 16'd0 && all_quiet) begin
          tx_next = TX_QUIET;
        end
      end
    endcase
  end

  // the root gates open part way through the open phase, and close in quiet once
  // every lane has reported quiet for the settle time
  always_comb begin
    tx_gate_open_next = tx_gate_open;
    if (tx_state == TX_OPEN && tx_count <= 16'(TX_OPEN_CYCLES - TX_ROOT_LEAD)) begin
      tx_gate_open_next = 1'b1;
    end else if (tx_state == TX_QUIET && tx_next == TX_QUIET && tx_count == 16'd0 && all_quiet) begin
      tx_gate_open_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_state <= TX_QUIET;
      tx_count <= 16'(TX_SETTLE);
      tx_gate_open <= 1'b1;
      tx_core_need <= 1'b1;
      refresh_target <= 1'b0;
      wake_blocks <= '0;
      lane_tx_lpi <= 1'b1;
      lane_tx_refresh <= 1'b0;
      gate_tx_enable <= 1'b1;
    end else begin
      tx_state <= tx_next;
      if (tx_next != tx_state) begin
        case (tx_next)
          TX_OPEN: tx_count <= 16'(TX_OPEN_CYCLES - 1);
          TX_REFRESH: tx_count <= refresh_length;
          default: tx_count <= 16'(TX_SETTLE);
        endcase
      end else if (tx_count != 16'd0) begin
        tx_count <= tx_count - 16'd1;
      end
      if (tx_state == TX_QUIET) begin
        refresh_target <= lpi_request;
      end
      if (tx_next != tx_state) begin
        wake_blocks <= '0;
      end else if (tx_block_start && wake_blocks != 5'h1F) begin
        wake_blocks <= wake_blocks + 5'd1;
      end
      tx_gate_open <= tx_gate_open_next;
      tx_core_need <= tx_next != TX_QUIET || tx_gate_open_next;
      lane_tx_lpi <= !(tx_next inside {TX_WAKE, TX_DATA});
      lane_tx_refresh <= tx_next == TX_REFRESH;
      gate_tx_enable <= tx_gate_open_next;
    end
  end

  // refresh interval, counted in quiet in units of 64 cycles
  always_ff @(posedge clk) begin
    if (!rst_n || tx_state != TX_QUIET) begin
      refresh_prescale <= '0;
      refresh_periods <= '0;
      refresh_due <= 1'b0;
    end else begin
      refresh_prescale <= refresh_prescale + 6'd1;
      if (refresh_prescale == 6'h3F && refresh_periods != 16'hFFFF) begin
        refresh_periods <= refresh_periods + 16'd1;
      end
      refresh_due <= refresh_periods >= refresh_interval;
    end
  end

  // lane core gates: open for either direction, a register access or a lane
  // reset, and held a while after the last need so the root gates close first
  for (genvar n = 0; n < LANES; n++) begin : g_lane_gate
    assign lane_need[n] = rx_core_need || tx_core_need || lane_access[n]
                       || rx_reset_sync[n] || tx_reset_sync[n];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_lag[n] <= 5'(CORE_GATE_LAG);
        gate_request[n] <= 1'b1;
      end else begin
        if (lane_need[n]) begin
          lane_lag[n] <= 5'(CORE_GATE_LAG);
        end else if (lane_lag[n] != 5'd0) begin
          lane_lag[n] <= lane_lag[n] - 5'd1;
        end
        gate_request[n] <= lane_need[n] || lane_lag[n] != 5'd0;
      end
    end
  end

  // top region gates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_request[GATE_DESKEW] <= 1'b1;
      gate_request[GATE_CHECK] <= 1'b1;
      gate_request[GATE_TX] <= 1'b1;
    end else begin
      gate_request[GATE_DESKEW] <= rx_listening || rx_next == RX_CLOSE;
      gate_request[GATE_CHECK] <= rx_listening || rx_next == RX_CLOSE;
      gate_request[GATE_TX] <= tx_gate_open_next;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_status <= STATUS_QUIET;
      tx_status <= TX_STATUS_QUIET;
    end else begin
      case (rx_next)
        RX_OPEN, RX_WAKING: rx_status <= STATUS_WAKING;
        RX_REFRESH: rx_status <= STATUS_REFRESH;
        RX_CHECKING: rx_status <= STATUS_CHECKING;
        RX_DATA: rx_status <= STATUS_DATA;
        default: rx_status <= STATUS_QUIET;
      endcase
      case (tx_next)
        TX_REFRESH, TX_REFRESH_END: tx_status <= TX_STATUS_REFRESH;
        TX_WAKE: tx_status <= TX_STATUS_WAKE;
        TX_DATA: tx_status <= TX_STATUS_DATA;
        TX_SLEEP: tx_status <= tx_status;
        default: tx_status <= TX_STATUS_QUIET;
      endcase
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_set <= '0;
    end else begin
      event_set[0] <= wake_counting && !wake_restart && !late_reported && wake_timer >= wake_limit;
      event_set[1] <= rx_skew_error;
      event_set[2] <= rx_check_failed;
      event_set[3] <= rx_lock_lost;
      event_set[4] <= detect_lost;
      event_set[5] <= rx_rehunt;
    end
  end

endmodule
