module lane_clocking (
  input  logic scan_mode,

  // core
  input  logic core_clk,
  input  logic lane_rst_n,
  output logic core_rst_n,

  // receive root
  input  logic rx_clk,
  input  logic rx_rst_n,
  input  logic gate_rx_enable,
  input  logic rx_force_open,
  output logic rx_reset_n,
  output logic rx_gated_clk,
  output logic rx_clock_toggle,

  // transmit root
  input  logic tx_clk,
  input  logic tx_rst_n,
  input  logic gate_tx_enable,
  input  logic tx_force_open,
  output logic tx_reset_n,
  output logic tx_gated_clk
);

  logic rx_enable_sync;
  logic rx_enable;
  logic tx_enable_sync;
  logic tx_enable;

  // the core reset arrives synchronized and stretched from the top
  always_ff @(posedge core_clk) begin
    core_rst_n <= lane_rst_n;
  end

  // receive root
  reset_sync #(.STAGES(8)) u_rx_reset (
    .clk(rx_clk),
    .raw_rst_n(rx_rst_n),
    .rst_n(rx_reset_n)
  );

  // toggles on every ungated rx edge, for the core side's clock watchdog
  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      rx_clock_toggle <= 1'b0;
    end else begin
      rx_clock_toggle <= !rx_clock_toggle;
    end
  end

  sync_2ff u_rx_enable (
    .clk(rx_clk),
    .d(gate_rx_enable),
    .q(rx_enable_sync)
  );

  assign rx_enable = rx_enable_sync | rx_force_open;

  clock_gate u_rx_gate (
    .clk(rx_clk),
    .enable(rx_enable),
    .test_enable(scan_mode),
    .gated_clk(rx_gated_clk)
  );

  // transmit root
  reset_sync #(.STAGES(8)) u_tx_reset (
    .clk(tx_clk),
    .raw_rst_n(tx_rst_n),
    .rst_n(tx_reset_n)
  );

  sync_2ff u_tx_enable (
    .clk(tx_clk),
    .d(gate_tx_enable),
    .q(tx_enable_sync)
  );

  assign tx_enable = tx_enable_sync | tx_force_open;

  clock_gate u_tx_gate (
    .clk(tx_clk),
    .enable(tx_enable),
    .test_enable(scan_mode),
    .gated_clk(tx_gated_clk)
  );

endmodule
