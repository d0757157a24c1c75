module reset_handshake #(
  parameter int SETTLE_CYCLES = 4
) (
  input  logic a_clk,
  input  logic a_rst_n,
  output logic a_hold,
  output logic a_idle,

  input  logic b_clk,
  input  logic b_rst_n,
  output logic b_hold,
  output logic b_idle
);

  localparam int SETTLE_BITS = $clog2(SETTLE_CYCLES + 1);

  logic a_pending;
  logic a_echo;
  logic a_peer_hold;
  logic a_peer_echo;
  logic [SETTLE_BITS-1:0] a_settle;

  logic b_pending;
  logic b_echo;
  logic b_peer_hold;
  logic b_peer_echo;
  logic [SETTLE_BITS-1:0] b_settle;

  // the reset term keeps the flag known while the clock is still absent; it cannot glitch
  // because the pending flop is set during reset and cleared only after reset is released
  assign a_hold = a_pending | ~a_rst_n;
  assign b_hold = b_pending | ~b_rst_n;

  assign a_idle = a_hold | a_peer_hold;
  assign b_idle = b_hold | b_peer_hold;

  // side a
  sync_2ff u_a_peer_hold (
    .clk(a_clk),
    .d(b_hold),
    .q(a_peer_hold)
  );

  sync_2ff u_a_peer_echo (
    .clk(a_clk),
    .d(b_echo),
    .q(a_peer_echo)
  );

  always_ff @(posedge a_clk) begin
    if (!a_rst_n) begin
      a_echo <= 1'b0;
    end else begin
      a_echo <= a_peer_hold;
    end
  end

  // the echo must be seen for a few cycles so that a stale echo from an earlier reset
  // has been replaced and the peer's pointers have settled
  always_ff @(posedge a_clk) begin
    if (!a_rst_n) begin
      a_pending <= 1'b1;
      a_settle <= '0;
    end else if (a_peer_echo) begin
      if (a_settle == SETTLE_BITS'(SETTLE_CYCLES)) begin
        a_pending <= 1'b0;
      end else begin
        a_settle <= a_settle + 1'b1;
      end
    end else begin
      a_settle <= '0;
    end
  end

  // side b
  sync_2ff u_b_peer_hold (
    .clk(b_clk),
    .d(a_hold),
    .q(b_peer_hold)
  );

  sync_2ff u_b_peer_echo (
    .clk(b_clk),
    .d(a_echo),
    .q(b_peer_echo)
  );

  always_ff @(posedge b_clk) begin
    if (!b_rst_n) begin
      b_echo <= 1'b0;
    end else begin
      b_echo <= b_peer_hold;
    end
  end

  always_ff @(posedge b_clk) begin
    if (!b_rst_n) begin
      b_pending <= 1'b1;
      b_settle <= '0;
    end else if (b_peer_echo) begin
      if (b_settle == SETTLE_BITS'(SETTLE_CYCLES)) begin
        b_pending <= 1'b0;
      end else begin
        b_settle <= b_settle + 1'b1;
      end
    end else begin
      b_settle <= '0;
    end
  end

endmodule
