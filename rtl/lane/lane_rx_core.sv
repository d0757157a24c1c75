module lane_rx_core
  import isonoe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic idle,

  // receive fifo, read side
  input  logic fifo_empty,
  input  logic [WORD_BITS:0] fifo_entry,
  output logic fifo_read,

  // from the rx domain
  input  logic rx_locked,
  input  logic rx_slow_pass,
  input  logic rx_clock_toggle,

  input  logic lane_rehunt,
  output logic rehunt,
  input  logic lane_fast_hunt,
  output logic fast_hunt,

  output logic [WORD_BITS-1:0] lane_rx_data,
  output logic lane_rx_valid,
  output logic lane_rx_marker,
  output logic [1:0] lane_rx_type,
  output logic [7:0] lane_rx_count,
  output logic lane_rx_count_ok,
  output logic lane_rx_locked,

  // status for the lane registers
  output logic status_slow_pass,
  output logic [OFFSET_BITS-1:0] status_offset,
  output logic [1:0] status_type,
  output logic [7:0] status_count,
  output logic [15:0] markers_delivered,
  output logic [15:0] lock_losses
);

  localparam int CLOCK_LOST_CYCLES = 8;

  logic locked_sync;
  logic slow_pass_sync;
  logic clock_toggle_sync;
  logic clock_toggle_seen;
  logic clock_seen;
  logic [3:0] silent_cycles;
  logic [3:0] clock_edges;
  logic clock_lost;
  logic lane_rehunt_seen;
  logic sleep_delivered;
  logic locked_next;
  logic [3:0] flush;
  logic deliver;
  logic marker_read;

  sync_2ff u_locked (
    .clk(clk),
    .d(rx_locked),
    .q(locked_sync)
  );

  sync_2ff u_slow_pass (
    .clk(clk),
    .d(rx_slow_pass),
    .q(slow_pass_sync)
  );

  // The rx registers keep their state while the recovered clock is absent, so the core side watches
  // a toggle of the ungated rx root. Without it for 8 cycles the lock is dropped here, and the rx side
  // is held in re-hunt until 16 toggles have been seen again.
  sync_2ff u_clock_toggle (
    .clk(clk),
    .d(rx_clock_toggle),
    .q(clock_toggle_sync)
  );

  always_ff @(posedge clk) begin
    clock_toggle_seen <= clock_toggle_sync;
  end

  assign clock_seen = clock_toggle_sync != clock_toggle_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      silent_cycles <= '0;
      clock_edges <= '0;
      clock_lost <= 1'b0;
    end else begin
      if (clock_seen) begin
        silent_cycles <= '0;
      end else if (silent_cycles != 4'hf) begin
        silent_cycles <= silent_cycles + 1'b1;
      end
      if (silent_cycles >= 4'(CLOCK_LOST_CYCLES - 1)) begin
        clock_lost <= 1'b1;
        clock_edges <= '0;
      end else if (clock_lost && clock_seen) begin
        clock_edges <= clock_edges + 1'b1;
        if (clock_edges == 4'hf) begin
          clock_lost <= 1'b0;
        end
      end
    end
  end

  // words written before the rx side saw a rehunt are read and dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rehunt <= 1'b1;
      lane_rehunt_seen <= 1'b1;
      flush <= 4'hf;
    end else begin
      rehunt <= lane_rehunt || clock_lost;
      lane_rehunt_seen <= lane_rehunt;
      if (rehunt) begin
        flush <= 4'hf;
      end else if (flush != '0) begin
        flush <= flush - 1'b1;
      end
    end
  end

  // the link's fast-hunt level, registered at the port for the rx domain's synchronizer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fast_hunt <= 1'b0;
    end else begin
      fast_hunt <= lane_fast_hunt;
    end
  end

  assign deliver = (flush == '0) && !idle;
  assign locked_next = locked_sync && !idle && !(clock_lost && !sleep_delivered);
  assign fifo_read = !fifo_empty && !idle;
  assign marker_read = fifo_read && deliver && fifo_entry[WORD_BITS];

  // output beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_rx_valid <= 1'b0;
      lane_rx_marker <= 1'b0;
      lane_rx_locked <= 1'b0;
      status_slow_pass <= 1'b0;
    end else begin
      lane_rx_valid <= fifo_read && deliver && !fifo_entry[WORD_BITS];
      lane_rx_marker <= marker_read;
      lane_rx_locked <= locked_next;
      status_slow_pass <= slow_pass_sync && !idle;
    end
  end

  // loaded every cycle; the word only counts with lane_rx_valid or lane_rx_marker
  always_ff @(posedge clk) begin
    lane_rx_data <= fifo_entry[WORD_BITS-1:0];
  end

  assign lane_rx_count_ok = lane_rx_data[10];
  assign lane_rx_type = lane_rx_data[9:8];
  assign lane_rx_count = lane_rx_data[7:0];

  // a lane that has delivered its SLEEP marker keeps its lock flag while its clock is absent,
  // because the output may still be short of the SLEEP row
  always_ff @(posedge clk) begin
    if (!rst_n || idle) begin
      sleep_delivered <= 1'b0;
    end else if (lane_rx_marker || lane_rx_valid) begin
      sleep_delivered <= lane_rx_marker && (lane_rx_type == MARKER_SLEEP);
    end
  end

  // status, taken from the output registers a cycle after a marker beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_offset <= '0;
      status_type <= '0;
      status_count <= '0;
      markers_delivered <= '0;
    end else if (lane_rx_marker) begin
      status_offset <= lane_rx_data[11 +: OFFSET_BITS];
      status_type <= lane_rx_type;
      status_count <= lane_rx_count;
      markers_delivered <= markers_delivered + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_losses <= '0;
    end else if (lane_rx_locked && !locked_next && !lane_rehunt_seen && (lock_losses != 16'hffff)) begin
      lock_losses <= lock_losses + 1'b1;
    end
  end

endmodule
