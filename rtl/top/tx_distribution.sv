module tx_distribution
  import isonoe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // north edge
  input  logic [LANES*WORD_BITS-1:0] fec_tx_data,
  input  logic fec_tx_valid,
  output logic fec_tx_ready,
  output logic fec_tx_start,

  // lanes
  input  logic [LANES-1:0] lane_tx_ready,
  input  logic lane_tx_start,
  input  logic lane_tx_own,
  output logic [LANES-1:0] lane_tx_valid,
  output logic [LANES*WORD_BITS-1:0] lane_tx_data,

  // a granted slot without a word from the neighbor
  output logic slot_gap
);

  logic granted;
  logic slot_taken;
  logic grant_taken;
  logic [LANES*WORD_BITS-1:0] north_data;
  logic north_valid;

  // grant, and ready and start to the neighbor, cycle n+1. A grant for the lanes' own words is
  // not offered to the neighbor.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= 1'b0;
      fec_tx_ready <= 1'b0;
      fec_tx_start <= 1'b0;
    end else begin
      granted <= &lane_tx_ready;
      fec_tx_ready <= &lane_tx_ready & !lane_tx_own;
      fec_tx_start <= &lane_tx_ready & lane_tx_start;
    end
  end

  // north input registers, cycle n+2
  always_ff @(posedge clk) begin
    north_data <= fec_tx_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_valid <= 1'b0;
      slot_taken <= 1'b0;
      grant_taken <= 1'b0;
    end else begin
      north_valid <= fec_tx_valid;
      slot_taken <= fec_tx_ready;
      grant_taken <= granted;
    end
  end

  // fan-out to the lanes, cycle n+3; a slot without valid carries a zero word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_tx_valid <= '0;
      slot_gap <= 1'b0;
    end else begin
      lane_tx_valid <= {LANES{grant_taken}};
      slot_gap <= slot_taken && !north_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_tx_data <= north_valid ? north_data : '0;
  end

endmodule
