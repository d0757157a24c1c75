module lane_marker_hunt
  import isonoe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rehunt,
  input  logic lock_lost,
  input  logic slept,
  input  logic fast_hunt,

  // window of the next cycle
  input  logic [WORD_BITS-1:0] incoming,
  input  logic [WORD_BITS-1:0] recent,

  // lane control from the core domain, taken when the toggle changes
  input  logic control_toggle,
  input  logic [2:0] control_tolerance,
  input  logic [2:0] control_miss_limit,
  output logic [2:0] tolerance,
  output logic [2:0] miss_limit,

  output logic [OFFSET_BITS-1:0] offset,
  output logic found,
  output logic locked,
  output logic slow_pass
);

  localparam int SLICE_BITS = HUNT_OFFSETS + PATTERN_BITS - 1;
  localparam int SLICE_START = WORD_BITS - PATTERN_BITS;
  localparam int PADDED_BITS = HUNT_GROUPS * HUNT_OFFSETS + SLICE_START + SLICE_BITS;
  localparam int QUARTER_BITS = PATTERN_BITS / 4;
  localparam int PICK_LEVELS = $clog2(HUNT_OFFSETS);
  localparam int PICK_WIDTH = 1 << PICK_LEVELS;
  localparam int DWELL_BITS = $clog2(NORMAL_PERIOD_WORDS);
  localparam logic [DWELL_BITS-1:0] FAST_DWELL_LAST = DWELL_BITS'(RAPID_PERIOD_WORDS - 1);
  localparam logic [DWELL_BITS-1:0] SLOW_DWELL_LAST = DWELL_BITS'(NORMAL_PERIOD_WORDS - 1);
  localparam logic [GROUP_BITS-1:0] LAST_GROUP = GROUP_BITS'(HUNT_GROUPS - 1);
  localparam int QUIET_BITS = $clog2(RAPID_PERIOD_WORDS);
  localparam logic [QUIET_BITS-1:0] QUIET_LAST = QUIET_BITS'(RAPID_PERIOD_WORDS - 1);

  logic control_toggle_sync;
  logic control_toggle_seen;
  logic control_load;

  logic [PADDED_BITS-1:0] next_window;
  logic [SLICE_BITS-1:0] group_slice [HUNT_GROUPS];
  logic [HUNT_OFFSETS-1:0] group_valid [HUNT_GROUPS];
  logic [OFFSET_BITS-1:0] group_base [HUNT_GROUPS];

  logic [SLICE_BITS-1:0] slice;
  logic [HUNT_OFFSETS-1:0] slice_valid;
  logic [OFFSET_BITS-1:0] slice_base;
  logic slice_slow;
  logic [3:0] quarter [HUNT_OFFSETS][4];
  logic [HUNT_OFFSETS-1:0] quarter_valid;
  logic [OFFSET_BITS-1:0] quarter_base;
  logic quarter_slow;

  logic [HUNT_OFFSETS-1:0] match;
  logic picked_any;
  logic [OFFSET_BITS-1:0] picked_value;

  logic hunting;
  logic restart;
  logic pass_restart;
  logic [GROUP_BITS-1:0] group;
  logic [DWELL_BITS-1:0] dwell;
  logic dwell_done;
  logic slow_dwell;

  logic recent_zero;
  logic [QUIET_BITS-1:0] zero_run;
  logic line_quiet;

  // lane control, qualified by the synchronized toggle. It is also reloaded while rehunt is high,
  // because two writes behind a closed rx gate flip the toggle back to the value already seen.
  // A load that meets a write is repeated once the toggle of that write arrives.
  sync_2ff u_control_toggle (
    .clk(clk),
    .d(control_toggle),
    .q(control_toggle_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_toggle_seen <= 1'b0;
      control_load <= 1'b1;
      tolerance <= 3'(MARKER_TOLERANCE_DEFAULT);
      miss_limit <= 3'd3;
    end else if (control_load || rehunt || (control_toggle_sync != control_toggle_seen)) begin
      control_toggle_seen <= control_toggle_sync;
      control_load <= 1'b0;
      tolerance <= control_tolerance;
      miss_limit <= control_miss_limit;
    end
  end

  // offset group slices of the next window
  assign next_window = PADDED_BITS'({incoming, recent});

  for (genvar g = 0; g < HUNT_GROUPS; g++) begin : g_group
    assign group_slice[g] = next_window[g*HUNT_OFFSETS + SLICE_START +: SLICE_BITS];
    assign group_base[g] = OFFSET_BITS'(g * HUNT_OFFSETS);
    for (genvar i = 0; i < HUNT_OFFSETS; i++) begin : g_valid
      assign group_valid[g][i] = (g * HUNT_OFFSETS + i) < WORD_BITS;
    end
  end

  // The window is compared in three steps: the group's slice is selected, the distance of
  // every pattern quarter is counted, and in the compare cycle only the last two adder levels,
  // the threshold, the pick and the offset update remain. The first two steps run while the
  // window is still on its way through the front registers, so they add no delay to the lock.
  always_ff @(posedge clk) begin
    slice <= group_slice[group];
    slice_valid <= group_valid[group];
    slice_base <= group_base[group];
  end

  // the pass travels with its window, so a match on the last windows of a fast pass is not reported
  // as a slow-pass lock
  always_ff @(posedge clk) begin
    if (restart || pass_restart) begin
      slice_slow <= 1'b0;
      quarter_slow <= 1'b0;
    end else begin
      slice_slow <= slow_dwell;
      quarter_slow <= slice_slow;
    end
  end

  for (genvar i = 0; i < HUNT_OFFSETS; i++) begin : g_offset
    for (genvar q = 0; q < 4; q++) begin : g_quarter
      logic [3:0] distance;
      lane_pattern_distance #(
        .FIRST(q * QUARTER_BITS),
        .BITS(QUARTER_BITS)
      ) u_distance (
        .candidate(slice[i + q*QUARTER_BITS +: QUARTER_BITS]),
        .distance(distance)
      );
      always_ff @(posedge clk) begin
        quarter[i][q] <= distance;
      end
    end
  end

  always_ff @(posedge clk) begin
    quarter_valid <= slice_valid;
    quarter_base <= slice_base;
  end

  // threshold per offset
  function automatic logic [3:0] saturating_add(input logic [3:0] left, input logic [3:0] right);
    logic [4:0] sum;
    sum = left + right;
    saturating_add = (sum > 5'd8) ? 4'd8 : sum[3:0];
  endfunction

  for (genvar i = 0; i < HUNT_OFFSETS; i++) begin : g_compare
    logic [3:0] low_half;
    logic [3:0] high_half;
    logic [3:0] distance;
    assign low_half = saturating_add(quarter[i][0], quarter[i][1]);
    assign high_half = saturating_add(quarter[i][2], quarter[i][3]);
    assign distance = saturating_add(low_half, high_half);
    assign match[i] = (distance <= {1'b0, tolerance}) && quarter_valid[i];
  end

  // lowest match wins, one signal array a level of the tree
  for (genvar level = 0; level <= PICK_LEVELS; level++) begin : g_pick
    logic any [PICK_WIDTH >> level];
    logic [OFFSET_BITS-1:0] value [PICK_WIDTH >> level];

    for (genvar node = 0; node < (PICK_WIDTH >> level); node++) begin : g_node
      if (level == 0 && node < HUNT_OFFSETS) begin : g_used
        assign any[node] = match[node];
        assign value[node] = quarter_base + OFFSET_BITS'(node);
      end else if (level == 0) begin : g_pad
        assign any[node] = 1'b0;
        assign value[node] = '0;
      end else begin : g_merge
        assign any[node] = g_pick[level-1].any[2*node] | g_pick[level-1].any[2*node+1];
        assign value[node] = g_pick[level-1].any[2*node] ? g_pick[level-1].value[2*node] : g_pick[level-1].value[2*node+1];
      end
    end
  end

  assign picked_any = g_pick[PICK_LEVELS].any[0];
  assign picked_value = g_pick[PICK_LEVELS].value[0];

  // quiet line: a rapid period of zero words, one more than the longest zero run between two
  // markers of a refresh. Every quiet cycle restarts the pass, so the fast pass starts again with the
  // first marker that follows the quiet.
  always_ff @(posedge clk) begin
    recent_zero <= incoming == '0;
  end

  always_ff @(posedge clk) begin
    if (restart || !recent_zero) begin
      zero_run <= '0;
    end else if (zero_run != QUIET_LAST) begin
      zero_run <= zero_run + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      line_quiet <= 1'b0;
    end else begin
      line_quiet <= recent_zero && (zero_run == QUIET_LAST);
    end
  end

  // dwell per group: one rapid period on the fast pass, one normal period on slow passes. While the
  // link has slept (fast_hunt) the far end leaves quiet only with WAKE or REFRESH blocks, so every
  // pass is fast and a slow pass in progress starts again as a fast one.
  assign restart = !rst_n || rehunt || lock_lost;
  assign pass_restart = slept || line_quiet || (fast_hunt && slow_dwell);
  assign dwell_done = dwell == (slow_dwell ? SLOW_DWELL_LAST : FAST_DWELL_LAST);

  always_ff @(posedge clk) begin
    if (restart) begin
      hunting <= 1'b1;
      locked <= 1'b0;
      found <= 1'b0;
      slow_pass <= 1'b0;
      group <= '0;
      dwell <= '0;
      slow_dwell <= 1'b0;
    end else begin
      found <= hunting && picked_any;
      if (hunting && picked_any) begin
        hunting <= 1'b0;
        locked <= 1'b1;
      end else if (slept) begin
        hunting <= 1'b1;
      end

      // status of the pass that compared the window, frozen by the lock
      if (slept) begin
        slow_pass <= 1'b0;
      end else if (hunting) begin
        slow_pass <= quarter_slow;
      end

      // the dwell steps on regardless of a match to keep the match out of these flops; after a
      // lock the group no longer matters, and a new hunt starts from group 0
      if (pass_restart) begin
        group <= '0;
        dwell <= '0;
        slow_dwell <= 1'b0;
      end else if (hunting) begin
        if (dwell_done) begin
          dwell <= '0;
          if (group == LAST_GROUP) begin
            group <= '0;
            slow_dwell <= !fast_hunt;
          end else begin
            group <= group + 1'b1;
          end
        end else begin
          dwell <= dwell + 1'b1;
        end
      end
    end
  end

  // loaded every hunting cycle and frozen by the lock, which keeps the match bits off the
  // offset flops' enable
  always_ff @(posedge clk) begin
    if (hunting) begin
      offset <= picked_value;
    end
  end

endmodule
