// integrated clock gate of the kit (latch open while CLK is low), which Liberty leaves unmodelled
module scan_shift_icg (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enabled;

  always_latch begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;
endmodule
