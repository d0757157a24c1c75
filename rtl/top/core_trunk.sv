module core_trunk
  import isonoe_pkg::*;
(
  input  logic core_clk,
  input  logic reset_early_n,
  input  logic test_mode,
  input  logic [REGIONAL_GATES-1:0] gate_request,
  output logic [REGIONAL_GATES-1:0] gate_open,
  output logic [REGIONAL_GATES-1:0] region_clk
);

  for (genvar g = 0; g < REGIONAL_GATES; g++) begin : g_region
    regional_gate u_regional_gate (
      .clk(core_clk),
      .reset_early_n(reset_early_n),
      .test_mode(test_mode),
      .enable_request(gate_request[g]),
      .enable(gate_open[g]),
      .gated_clk(region_clk[g])
    );
  end

endmodule
