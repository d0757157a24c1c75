`define TX_LANE(n) \
  assign clock[n] = isonoe_pcs_tb.dut.u_lane``n.tx_gated_clk; \
  assign idle[n] = isonoe_pcs_tb.dut.u_lane``n.tx_idle; \
  assign read[n] = isonoe_pcs_tb.dut.u_lane``n.tx_fifo_read; \
  assign empty[n] = isonoe_pcs_tb.dut.u_lane``n.tx_fifo_empty; \
  assign newest_tag[n] = isonoe_pcs_tb.dut.u_lane``n.tx_fifo_newest_tag; \
  assign level[n] = isonoe_pcs_tb.dut.u_lane``n.tx_fifo_level; \
  assign running[n] = isonoe_pcs_tb.dut.u_lane``n.u_tx_back.running; \
  assign reset_n[n] = isonoe_pcs_tb.tx_rst_n[n];

module tx_level_monitor;
  import isonoe_pkg::*;

  localparam real REJOIN_LIMIT_NS = 500.0;

  logic [LANES-1:0] clock;
  logic [LANES-1:0] idle;
  logic [LANES-1:0] read;
  logic [LANES-1:0] empty;
  logic [LANES-1:0] newest_tag;
  logic [LANES-1:0] running;
  logic [LANES-1:0] reset_n;
  logic [$clog2(TX_FIFO_DEPTH):0] level [LANES];

  `TX_LANE(0)
  `TX_LANE(1)
  `TX_LANE(2)
  `TX_LANE(3)
  `TX_LANE(4)
  `TX_LANE(5)
  `TX_LANE(6)
  `TX_LANE(7)

  // reads of the segment in progress, from the reader's start to its stop or reset
  bit segment_open [LANES];
  bit segment_rejoin [LANES];
  real segment_sum [LANES];
  int segment_reads [LANES];
  int segment_least [LANES];
  realtime segment_start [LANES];

  // the segment that a tx reset of this lane alone cut, kept until the lane rejoins
  bit reset_hit [LANES];
  realtime reset_ns [LANES];
  realtime release_ns [LANES];
  bit awaiting [LANES];
  realtime before_ns [LANES];
  bit before_rejoin [LANES];
  real before_sum [LANES];
  int before_reads [LANES];
  int before_least [LANES];

  localparam int EPISODE_PRINTS = 4;
  longint underflows [LANES];
  int episodes [LANES];
  bit dry [LANES];
  int restarts = 0;

  // lowpower clocks tx1 at a quarter of the line rate, which starves the other lanes on purpose
  function automatic bit line_rate();
    for (int m = 0; m < LANES; m++) begin
      if (isonoe_pcs_tb.tx_period[m] != isonoe_pcs_tb.LANE_PERIOD) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void report(int lane, bit rejoined);
    real before_mean = before_reads[lane] > 0 ? before_sum[lane] / before_reads[lane] : 0.0;
    real after_mean = segment_reads[lane] > 0 ? segment_sum[lane] / segment_reads[lane] : 0.0;
    $display("TX_LEVEL restart lane=%0d reset_ns=%0.1f before_rejoin=%0d before_reads=%0d before_relative=%0.3f before_least=%0d rejoined=%0d after_reads=%0d after_relative=%0.3f after_least=%0d",
             lane, before_ns[lane], before_rejoin[lane], before_reads[lane], before_mean, before_least[lane], rejoined,
             rejoined ? segment_reads[lane] : 0, rejoined ? after_mean : 0.0, rejoined ? segment_least[lane] : 0);
    restarts++;
  endfunction

  function automatic void close_segment(int lane);
    if (!segment_open[lane]) begin
      return;
    end
    segment_open[lane] = 1'b0;
    if (awaiting[lane]) begin
      report(lane, 1'b1);
      awaiting[lane] = 1'b0;
    end
    if (reset_hit[lane]) begin
      reset_hit[lane] = 1'b0;
      awaiting[lane] = 1'b1;
      before_ns[lane] = reset_ns[lane];
      before_rejoin[lane] = segment_rejoin[lane];
      before_sum[lane] = segment_sum[lane];
      before_reads[lane] = segment_reads[lane];
      before_least[lane] = segment_least[lane];
    end
  endfunction

  function automatic void open_segment(int lane);
    if (awaiting[lane] && $realtime - release_ns[lane] > REJOIN_LIMIT_NS) begin
      report(lane, 1'b0);
      awaiting[lane] = 1'b0;
    end
    segment_open[lane] = 1'b1;
    segment_rejoin[lane] = awaiting[lane];
    segment_sum[lane] = 0.0;
    segment_reads[lane] = 0;
    segment_least[lane] = TX_FIFO_DEPTH + 1;
    segment_start[lane] = $realtime;
  endfunction

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    // Reads while the newest entry is the quiet tag drain the FIFO on purpose, and reads with no
    // other lane running have nothing to compare with, so neither counts.
    always @(posedge clock[n]) begin
      int others;
      real others_sum;
      if (running[n] && empty[n] && !idle[n] && line_rate()) begin
        if (!dry[n] && episodes[n] < EPISODE_PRINTS) begin
          $display("TX_LEVEL underflow lane=%0d at_ns=%0.1f", n, $realtime);
        end
        episodes[n] += !dry[n];
        dry[n] = 1'b1;
        underflows[n]++;
      end else begin
        dry[n] = 1'b0;
      end
      if (read[n] && !empty[n] && !idle[n]) begin
        if (!segment_open[n]) begin
          open_segment(n);
        end
        others = 0;
        others_sum = 0.0;
        for (int m = 0; m < LANES; m++) begin
          if (m != n && running[m] && !idle[m]) begin
            others++;
            others_sum += real'(level[m]);
          end
        end
        if (!newest_tag[n] && others > 0) begin
          segment_sum[n] += real'(level[n]) - others_sum / others;
          segment_reads[n]++;
          if (int'(level[n]) < segment_least[n]) begin
            segment_least[n] = int'(level[n]);
          end
        end
      end
    end

    always @(negedge running[n] or posedge idle[n]) begin
      close_segment(n);
    end

    // a tx reset of this lane alone, with its reader running
    always @(negedge reset_n[n]) begin
      if (running[n] && !idle[n] && (reset_n | (LANES'(1) << n)) == '1) begin
        reset_hit[n] = 1'b1;
        reset_ns[n] = $realtime;
      end
    end

    always @(posedge reset_n[n]) begin
      release_ns[n] = $realtime;
    end
  end

  final begin
    for (int n = 0; n < LANES; n++) begin
      close_segment(n);
      if (awaiting[n]) begin
        report(n, 1'b0);
      end
    end
    for (int n = 0; n < LANES; n++) begin
      $display("TX_LEVEL lane=%0d underflows=%0d", n, underflows[n]);
    end
    $display("TX_LEVEL end restarts=%0d", restarts);
  end
endmodule
