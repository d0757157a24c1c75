module lane_marker_hunt
  import isonoe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rehunt,
  input  logic lock_lost,
  input  logic slept,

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
  localparam int PICK_LEVELS = $clog2(HUNT_OFFSETS);
  localparam int PICK_WIDTH = 1 << PICK_LEVELS;
  localparam int DWELL_BITS = $clog2(NORMAL_PERIOD_WORDS);
  localparam logic [DWELL_BITS-1:0] FAST_DWELL_LAST = DWELL_BITS'(RAPID_PERIOD_WORDS - 1);
  localparam logic [DWELL_BITS-1:0] SLOW_DWELL_LAST = DWELL_BITS'(NORMAL_PERIOD_WORDS - 1);
  localparam logic [GROUP_BITS-1:0] LAST_GROUP = GROUP_BITS'(HUNT_GROUPS - 1);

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

  logic [HUNT_OFFSETS-1:0] match;
  logic pick_any [PICK_LEVELS+1][PICK_WIDTH];
  logic [OFFSET_BITS-1:0] pick_value [PICK_LEVELS+1][PICK_WIDTH];

  logic hunting;
  logic restart;
  logic [GROUP_BITS-1:0] group;
  logic [DWELL_BITS-1:0] dwell;
  logic dwell_done;

  // lane control, qualified by the synchronized toggle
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
    end else if (control_load || (control_toggle_sync != control_toggle_seen)) begin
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

  // the group is selected a cycle ahead so that the compare starts from flops
  always_ff @(posedge clk) begin
    slice <= group_slice[group];
    slice_valid <= group_valid[group];
    slice_base <= group_base[group];
  end

  // tolerant compares
  for (genvar i = 0; i < HUNT_OFFSETS; i++) begin : g_compare
    logic pattern_match;
    lane_pattern_match u_match (
      .candidate(slice[i +: PATTERN_BITS]),
      .tolerance(tolerance),
      .match(pattern_match)
    );
    assign match[i] = pattern_match & slice_valid[i];
  end

  // lowest match wins
  for (genvar i = 0; i < PICK_WIDTH; i++) begin : g_leaf
    if (i < HUNT_OFFSETS) begin : g_used
      assign pick_any[0][i] = match[i];
      assign pick_value[0][i] = slice_base + OFFSET_BITS'(i);
    end else begin : g_pad
      assign pick_any[0][i] = 1'b0;
      assign pick_value[0][i] = '0;
    end
  end

  for (genvar level = 1; level <= PICK_LEVELS; level++) begin : g_pick
    for (genvar node = 0; node < (PICK_WIDTH >> level); node++) begin : g_node
      assign pick_any[level][node] = pick_any[level-1][2*node] | pick_any[level-1][2*node+1];
      assign pick_value[level][node] = pick_any[level-1][2*node] ? pick_value[level-1][2*node] : pick_value[level-1][2*node+1];
    end
  end

  // dwell per group: one rapid period on the fast pass, one normal period on slow passes
  assign restart = !rst_n || rehunt || lock_lost;
  assign dwell_done = dwell == (slow_pass ? SLOW_DWELL_LAST : FAST_DWELL_LAST);

  always_ff @(posedge clk) begin
    if (restart) begin
      hunting <= 1'b1;
      locked <= 1'b0;
      found <= 1'b0;
      group <= '0;
      dwell <= '0;
      slow_pass <= 1'b0;
    end else begin
      found <= 1'b0;
      if (hunting && pick_any[PICK_LEVELS][0]) begin
        hunting <= 1'b0;
        locked <= 1'b1;
        found <= 1'b1;
      end else if (slept) begin
        hunting <= 1'b1;
        group <= '0;
        dwell <= '0;
        slow_pass <= 1'b0;
      end else if (hunting) begin
        if (dwell_done) begin
          dwell <= '0;
          if (group == LAST_GROUP) begin
            group <= '0;
            slow_pass <= 1'b1;
          end else begin
            group <= group + 1'b1;
          end
        end else begin
          dwell <= dwell + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hunting && pick_any[PICK_LEVELS][0]) begin
      offset <= pick_value[PICK_LEVELS][0];
    end
  end

endmodule
