module lane_tx_back
  import isonoe_pkg::*;
(
  input  logic clk,
  input  logic idle,

  // transmit fifo, read side
  input  logic fifo_empty,
  input  logic [$clog2(TX_FIFO_DEPTH):0] fifo_level,
  input  logic [WORD_BITS:0] fifo_entry,
  input  logic fifo_newest_tag,
  output logic fifo_read,

  output logic [WORD_BITS-1:0] tx_data,
  output logic tx_quiet,

  // underflow count, published to the core domain as qualified data
  output logic [15:0] underflow_snapshot,
  output logic underflow_toggle,
  input  logic underflow_taken
);

  localparam int LEVEL_BITS = $clog2(TX_FIFO_DEPTH) + 1;

  logic running;
  logic start;
  logic underflow;
  logic [15:0] underflows;
  logic taken_sync;

  // after quiet, reading resumes only once the start level is reached. A lane that rejoins
  // near the end of a sleep may never reach it, so the quiet entry also starts the reader.
  assign start = (fifo_level >= LEVEL_BITS'(TX_START_LEVEL)) || (!fifo_empty && fifo_newest_tag);
  assign fifo_read = !idle && (running || start);
  assign underflow = running && fifo_empty && !idle;

  always_ff @(posedge clk) begin
    if (idle) begin
      running <= 1'b0;
      tx_quiet <= 1'b1;
      tx_data <= '0;
    end else if (fifo_read && !fifo_empty) begin
      running <= !fifo_entry[WORD_BITS];
      tx_quiet <= fifo_entry[WORD_BITS];
      tx_data <= fifo_entry[WORD_BITS-1:0];
    end else if (running) begin
      tx_data <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (idle) begin
      underflows <= '0;
    end else if (underflow && (underflows != 16'hffff)) begin
      underflows <= underflows + 1'b1;
    end
  end

  // a new snapshot is published each time the core side has taken the last one
  sync_2ff u_taken (
    .clk(clk),
    .d(underflow_taken),
    .q(taken_sync)
  );

  always_ff @(posedge clk) begin
    if (idle) begin
      underflow_snapshot <= '0;
      underflow_toggle <= 1'b0;
    end else if (taken_sync == underflow_toggle) begin
      underflow_snapshot <= underflows;
      underflow_toggle <= !underflow_toggle;
    end
  end

endmodule
