module gf_alpha_power #(
  parameter int POWER = 1
) (
  input  logic [9:0] value,
  output logic [9:0] product
);

  // repeated multiplication by alpha modulo x^10 + x^3 + 1, flattened by synthesis
  logic [9:0] step [POWER+1];

  assign step[0] = value;

  for (genvar i = 0; i < POWER; i++) begin : g_step
    assign step[i+1] = {step[i][8:3], step[i][2] ^ step[i][9], step[i][1:0], step[i][9]};
  end

  assign product = step[POWER];

endmodule
