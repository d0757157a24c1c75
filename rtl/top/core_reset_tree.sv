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

  // one copy per region
  always_ff @(posedge core_clk) begin
    always_on_reset_n <= stretch[STRETCH_STAGES-1];
    region_reset_n <= {REGIONAL_GATES{stretch[STRETCH_STAGES-1]}};
  end

endmodule
