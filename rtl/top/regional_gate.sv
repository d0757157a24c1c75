module regional_gate (
  input  logic clk,
  input  logic reset_early_n,
  input  logic test_mode,
  input  logic enable_request,
  output logic enable,
  output logic gated_clk
);

  // enable flop, placed beside the gate on the always-on tree
  always_ff @(posedge clk) begin
    enable <= enable_request | !reset_early_n;
  end

  clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_mode),
    .gated_clk(gated_clk)
  );

endmodule
