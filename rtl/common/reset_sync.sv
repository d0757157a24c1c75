module reset_sync #(
  parameter int STAGES = 8
) (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n
);

  logic [STAGES-1:0] chain;

  // asserted at once, released after STAGES edges of clk
  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      chain <= '0;
    end else begin
      chain <= {chain[STAGES-2:0], 1'b1};
    end
  end

  assign rst_n = chain[STAGES-1];

endmodule
