module async_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 8,
  parameter int READ_SETTLE = 0
) (
  input  logic write_clk,
  input  logic test_enable,
  input  logic write_clear,
  input  logic write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic [$clog2(DEPTH):0] write_used,

  input  logic read_clk,
  input  logic read_clear,
  input  logic read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic read_newest_tag,
  output logic [$clog2(DEPTH):0] read_level,
  output logic read_empty
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam logic [POINTER_BITS-1:0] GRAY_OFFSET = POINTER_BITS'((1 << ADDRESS_BITS) - DEPTH);
  localparam logic [POINTER_BITS-1:0] POINTER_LAST = POINTER_BITS'(2 * DEPTH - 1);

  // pointers count 0 to 2*DEPTH-1. For a depth that is not a power of two the Gray code is
  // taken from the middle of the reflected code (offset 2^k - DEPTH), whose first and last
  // words differ in the top bit only, so every step changes exactly one bit.
  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] pointer);
    logic [POINTER_BITS-1:0] shifted;
    shifted = pointer + GRAY_OFFSET;
    to_gray = shifted ^ (shifted >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] to_pointer(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    to_pointer = binary - GRAY_OFFSET;
  endfunction

  function automatic logic [POINTER_BITS-1:0] increment(input logic [POINTER_BITS-1:0] pointer);
    increment = (pointer == POINTER_LAST) ? '0 : pointer + 1'b1;
  endfunction

  function automatic logic [POINTER_BITS-1:0] decrement(input logic [POINTER_BITS-1:0] pointer);
    decrement = (pointer == '0) ? POINTER_LAST : pointer - 1'b1;
  endfunction

  function automatic logic [ADDRESS_BITS-1:0] address(input logic [POINTER_BITS-1:0] pointer);
    address = (pointer >= POINTER_BITS'(DEPTH)) ? ADDRESS_BITS'(pointer - POINTER_BITS'(DEPTH)) : ADDRESS_BITS'(pointer);
  endfunction

  function automatic logic [POINTER_BITS-1:0] distance(input logic [POINTER_BITS-1:0] ahead, input logic [POINTER_BITS-1:0] behind);
    distance = (ahead >= behind) ? ahead - behind : ahead + POINTER_BITS'(2 * DEPTH) - behind;
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_sync;
  logic [POINTER_BITS-1:0] read_pointer_seen;
  logic write_accept;

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic [POINTER_BITS-1:0] write_pointer_seen;
  logic read_accept;

  // write side
  assign write_accept = write_enable && !write_clear;
  assign write_pointer_next = increment(write_pointer);

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray <= to_gray('0);
    end else if (write_accept) begin
      write_pointer <= write_pointer_next;
      write_gray <= to_gray(write_pointer_next);
    end
  end

  // entry clocks: each entry's flops see an edge only when that entry is written, which
  // replaces a hold multiplexer on every stored bit
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_write;
    logic entry_clk;
    logic [WIDTH-1:0] stored;

    assign entry_write = write_accept && (address(write_pointer) == ADDRESS_BITS'(entry));

    clock_gate u_entry_gate (
      .clk(write_clk),
      .enable(entry_write),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign memory[entry] = stored;
  end

  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_read_sync
    sync_2ff u_sync (
      .clk(write_clk),
      .d(read_gray[i]),
      .q(read_gray_sync[i])
    );
  end

  assign read_pointer_seen = to_pointer(read_gray_sync);
  assign write_used = distance(write_pointer, read_pointer_seen);

  // read side
  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_write_sync
    sync_2ff u_sync (
      .clk(read_clk),
      .d(write_gray[i]),
      .q(write_gray_sync[i])
    );
  end

  // the extra stage makes a writer's reset jump of the pointer arrive no earlier than the
  // writer's hold flag, which goes through a plain two-flop synchronizer
  if (READ_SETTLE > 0) begin : g_settle
    logic [POINTER_BITS-1:0] write_pointer_settled;
    always_ff @(posedge read_clk) begin
      write_pointer_settled <= to_pointer(write_gray_sync);
    end
    assign write_pointer_seen = write_pointer_settled;
  end else begin : g_direct
    assign write_pointer_seen = to_pointer(write_gray_sync);
  end

  assign read_level = distance(write_pointer_seen, read_pointer);
  assign read_empty = read_level == '0;
  assign read_accept = read_enable && !read_empty && !read_clear;
  assign read_pointer_next = increment(read_pointer);
  assign read_data = memory[address(read_pointer)];
  assign read_newest_tag = memory[address(decrement(write_pointer_seen))][WIDTH-1];

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer <= '0;
      read_gray <= to_gray('0);
    end else if (read_accept) begin
      read_pointer <= read_pointer_next;
      read_gray <= to_gray(read_pointer_next);
    end
  end

endmodule
