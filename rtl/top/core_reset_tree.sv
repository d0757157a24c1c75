module core_reset_tree
  import isonoe_pkg::*;
(
  input  logic core_clk,
  input  logic reset_early_n,
  output logic always_on_reset_n,
  output logic [REGIONAL_GATES-1:0] region_reset_n
);

  localparam int STRETCH_STAGES = 4;

  logic [STRETCH_STAGES-1:0] stretch;

  // four more edges after the synchronizer releases, so that every gated
  // region sees at least eight edges in reset behind its forced-open gate
  always_ff @(posedge core_clk) begin
    if (!reset_early_n) begin
      stretch <= '0;
    end else begin
      stretch <= {stretch[STRETCH_STAGES-2:0], 1'b1};
    end
  end

  // one copy per region, each its own instance, because synthesis merges equal registers of one
  // module and a single flop would then drive every region across the die
  reset_copy u_always_on_copy (
    .clk(core_clk),
    .d(stretch[STRETCH_STAGES-1]),
    .q(always_on_reset_n)
  );

  for (genvar region = 0; region < REGIONAL_GATES; region++) begin : g_region
    reset_copy u_copy (
      .clk(core_clk),
      .d(stretch[STRETCH_STAGES-1]),
      .q(region_reset_n[region])
    );
  end

endmodule
