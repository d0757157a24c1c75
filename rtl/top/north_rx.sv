module north_rx
  import isonoe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rx_run,

  // buffer rows from the deskew lanes
  input  logic [LANES*WORD_BITS-1:0] read_data,
  input  logic row_read,
  input  logic release_active,

  // north edge
  output logic [LANES*WORD_BITS-1:0] fec_rx_data,
  output logic fec_rx_valid,
  output logic fec_rx_start,
  output logic fec_rx_lpi,

  // wake sequencer
  output logic rx_released
);

  // row read one cycle ago, its data now at the SRAM outputs
  logic row_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || !rx_run) begin
      row_pending <= 1'b0;
    end else begin
      row_pending <= row_read;
    end
  end

  // rows of a block, from the release row on
  logic beat;
  logic [6:0] block_row;
  logic streaming;

  assign beat = row_pending && release_active;

  always_ff @(posedge clk) begin
    if (!rst_n || !rx_run || !release_active) begin
      block_row <= '0;
    end else if (beat) begin
      block_row <= (block_row == 7'(BLOCK_WORDS - 1)) ? 7'd0 : block_row + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !rx_run) begin
      streaming <= 1'b0;
    end else begin
      streaming <= release_active && (streaming || beat);
    end
  end

  // north registers; data is loaded every cycle and the SRAM outputs hold between reads
  always_ff @(posedge clk) begin
    fec_rx_data <= read_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !rx_run) begin
      fec_rx_valid <= 1'b0;
      fec_rx_start <= 1'b0;
      fec_rx_lpi <= 1'b1;
      rx_released <= 1'b0;
    end else begin
      fec_rx_valid <= beat;
      fec_rx_start <= beat && (block_row == 7'd0);
      fec_rx_lpi <= !(release_active && (streaming || beat));
      rx_released <= release_active && (streaming || beat);
    end
  end

endmodule
