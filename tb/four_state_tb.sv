`timescale 1ns / 1ps

module four_state_tb;
  import isonoe_pkg::*;

  localparam real CORE_PERIOD = 0.94118;
  localparam real LANE_PERIOD = 1.20471;
  localparam real MGMT_PERIOD = 10.0;
  localparam real RESET_END = 20.1;

  // clocks and resets, as the main bench applies them
  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic [LANES-1:0] rx_clk = '0;
  logic [LANES-1:0] tx_clk = '0;
  logic core_rst_n = 1'b1;
  logic mgmt_rst_n = 1'b1;
  logic [LANES-1:0] rx_rst_n = '1;
  logic [LANES-1:0] tx_rst_n = '1;

  logic [WORD_BITS-1:0] rx_data [LANES];
  logic [LANES-1:0] rx_detect = '0;
  wire [WORD_BITS-1:0] tx_data [LANES];
  wire [LANES-1:0] tx_quiet;

  wire [LANES*WORD_BITS-1:0] fec_rx_data;
  wire fec_rx_valid;
  wire fec_rx_start;
  wire fec_rx_lpi;
  logic [LANES*WORD_BITS-1:0] fec_tx_data = '0;
  logic fec_tx_valid = 1'b1;
  wire fec_tx_start;
  wire fec_tx_ready;
  logic fec_tx_lpi = 1'b1;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_error;

  wire [SCAN_CHAINS-1:0] scan_out;

  isonoe_pcs dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx0_clk(rx_clk[0]), .rx0_rst_n(rx_rst_n[0]), .rx0_data(rx_data[0]), .rx0_detect(rx_detect[0]),
    .tx0_clk(tx_clk[0]), .tx0_rst_n(tx_rst_n[0]), .tx0_data(tx_data[0]), .tx0_quiet(tx_quiet[0]),
    .rx1_clk(rx_clk[1]), .rx1_rst_n(rx_rst_n[1]), .rx1_data(rx_data[1]), .rx1_detect(rx_detect[1]),
    .tx1_clk(tx_clk[1]), .tx1_rst_n(tx_rst_n[1]), .tx1_data(tx_data[1]), .tx1_quiet(tx_quiet[1]),
    .rx2_clk(rx_clk[2]), .rx2_rst_n(rx_rst_n[2]), .rx2_data(rx_data[2]), .rx2_detect(rx_detect[2]),
    .tx2_clk(tx_clk[2]), .tx2_rst_n(tx_rst_n[2]), .tx2_data(tx_data[2]), .tx2_quiet(tx_quiet[2]),
    .rx3_clk(rx_clk[3]), .rx3_rst_n(rx_rst_n[3]), .rx3_data(rx_data[3]), .rx3_detect(rx_detect[3]),
    .tx3_clk(tx_clk[3]), .tx3_rst_n(tx_rst_n[3]), .tx3_data(tx_data[3]), .tx3_quiet(tx_quiet[3]),
    .rx4_clk(rx_clk[4]), .rx4_rst_n(rx_rst_n[4]), .rx4_data(rx_data[4]), .rx4_detect(rx_detect[4]),
    .tx4_clk(tx_clk[4]), .tx4_rst_n(tx_rst_n[4]), .tx4_data(tx_data[4]), .tx4_quiet(tx_quiet[4]),
    .rx5_clk(rx_clk[5]), .rx5_rst_n(rx_rst_n[5]), .rx5_data(rx_data[5]), .rx5_detect(rx_detect[5]),
    .tx5_clk(tx_clk[5]), .tx5_rst_n(tx_rst_n[5]), .tx5_data(tx_data[5]), .tx5_quiet(tx_quiet[5]),
    .rx6_clk(rx_clk[6]), .rx6_rst_n(rx_rst_n[6]), .rx6_data(rx_data[6]), .rx6_detect(rx_detect[6]),
    .tx6_clk(tx_clk[6]), .tx6_rst_n(tx_rst_n[6]), .tx6_data(tx_data[6]), .tx6_quiet(tx_quiet[6]),
    .rx7_clk(rx_clk[7]), .rx7_rst_n(rx_rst_n[7]), .rx7_data(rx_data[7]), .rx7_detect(rx_detect[7]),
    .tx7_clk(tx_clk[7]), .tx7_rst_n(tx_rst_n[7]), .tx7_data(tx_data[7]), .tx7_quiet(tx_quiet[7]),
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
    .scan_in({SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  bit marker_line = 1'b0;
  integer word_index [LANES];
  logic [7:0] marker_count [LANES];
  integer released_beats = 0;

  initial begin
    for (int n = 0; n < LANES; n++) begin
      word_index[n] = 0;
      marker_count[n] = 8'd0;
    end
  end

  always @(posedge core_clk) begin
    if (fec_rx_valid === 1'b1) begin
      released_beats++;
    end
  end

  // clocks, each lane at its own phase
  initial begin
    #0.2;
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #1.3;
    forever begin
      mgmt_clk = 1'b1;
      #(MGMT_PERIOD / 2.0);
      mgmt_clk = 1'b0;
      #(MGMT_PERIOD / 2.0);
    end
  end

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    initial begin
      #(0.31 + 0.137 * n);
      forever begin
        rx_clk[n] = 1'b1;
        #(LANE_PERIOD / 2.0);
        rx_clk[n] = 1'b0;
        #(LANE_PERIOD / 2.0);
      end
    end

    initial begin
      #(0.52 + 0.113 * n);
      forever begin
        tx_clk[n] = 1'b1;
        #(LANE_PERIOD / 2.0);
        tx_clk[n] = 1'b0;
        #(LANE_PERIOD / 2.0);
      end
    end

    // random words that hold no marker, then rapid WAKE blocks of zero words, which are codewords
    always @(negedge rx_clk[n]) begin
      if (!marker_line) begin
        rx_data[n] <= {$random, $random, $random, $random};
      end else if (word_index[n] % 86 == 0) begin
        rx_data[n] <= {MARKER_PATTERN, 4'b0000, 4'b1111, marker_count[n], ~marker_count[n], 8'h00};
        marker_count[n] <= marker_count[n] + 8'd1;
      end else begin
        rx_data[n] <= '0;
      end
      word_index[n] <= marker_line ? word_index[n] + 1 : 0;
    end
  end

  // control outputs, each reported once
  integer failures = 0;
  bit judging = 1'b0;
  bit [7:0] reported = '0;
  bit [LANES-1:0] quiet_reported = '0;

  task automatic judge(input logic value, input integer index, input string name);
    if (value !== 1'b0 && value !== 1'b1 && !reported[index]) begin
      $display("X at %0.3f ns: %s is %b", $realtime, name, value);
      reported[index] = 1'b1;
      failures++;
    end
  endtask

  // the last edge at which any of them was unknown, for the log
  realtime last_unknown = 0.0;

  always @(negedge core_clk) begin
    if ((^{fec_rx_valid, fec_rx_start, fec_rx_lpi, fec_tx_ready, fec_tx_start, reg_ack, reg_error, tx_quiet}) === 1'bx) begin
      last_unknown = $realtime;
    end
    if (judging) begin
      judge(fec_rx_valid, 0, "fec_rx_valid");
      judge(fec_rx_start, 1, "fec_rx_start");
      judge(fec_rx_lpi, 2, "fec_rx_lpi");
      judge(fec_tx_ready, 3, "fec_tx_ready");
      judge(fec_tx_start, 4, "fec_tx_start");
      judge(reg_ack, 5, "reg_ack");
      judge(reg_error, 6, "reg_error");
      for (int n = 0; n < LANES; n++) begin
        if (tx_quiet[n] !== 1'b0 && tx_quiet[n] !== 1'b1 && !quiet_reported[n]) begin
          $display("X at %0.3f ns: tx%0d_quiet is %b", $realtime, n, tx_quiet[n]);
          quiet_reported[n] = 1'b1;
          failures++;
        end
      end
    end
  end

  task automatic register_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    integer cycles;
    @(negedge mgmt_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < 200) begin
      @(negedge mgmt_clk);
      cycles++;
    end
    $display("%0.1f ns: %s %h: ack %b error %b data %h after %0d mgmt cycles", $realtime, write ? "write" : "read",
             address, reg_ack, reg_error, reg_rdata, cycles);
    if (reg_ack !== 1'b1) begin
      $display("no reg_ack for %h", address);
      failures++;
    end
    reg_req = 1'b0;
    @(negedge mgmt_clk);
  endtask

  // resets low from 0.1 ns to 20.1 ns with every clock running, then quiet, register accesses, a
  // transmit wake, and a receive wake that hunts on random words and then locks and releases
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    rx_rst_n = '0;
    tx_rst_n = '0;
    #(RESET_END - 0.1);
    core_rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    rx_rst_n = '1;
    tx_rst_n = '1;
    judging = 1'b1;

    #800;
    register_access(1'b0, 12'h000, 32'h0);
    register_access(1'b0, 12'h008, 32'h0);
    register_access(1'b1, 12'h204, 32'h33);
    register_access(1'b0, 12'h200, 32'h0);
    register_access(1'b0, 12'h900, 32'h0);

    fec_tx_lpi = 1'b0;
    #1500;
    rx_detect = '1;
    #500;
    marker_line = 1'b1;
    #1500;
    register_access(1'b0, 12'h008, 32'h0);
    $display("%0d beats released", released_beats);
    if (released_beats == 0) begin
      $display("no data was released, so the release path went unjudged");
      failures++;
    end
    fec_tx_lpi = 1'b1;
    rx_detect = '0;
    #500;

    $display("control outputs last unknown at %0.3f ns, resets released and judged from %0.1f ns", last_unknown, RESET_END);
    if (failures == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL: %0d control outputs unknown", failures);
    end
    $finish;
  end

endmodule
