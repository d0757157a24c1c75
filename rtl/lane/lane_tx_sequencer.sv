module lane_tx_sequencer
  import isonoe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // slots from distribution
  input  logic [WORD_BITS-1:0] lane_tx_data,
  input  logic lane_tx_valid,
  output logic lane_tx_ready,
  output logic lane_tx_start,
  output logic lane_tx_own,
  input  logic lane_tx_lpi,
  input  logic lane_tx_refresh,
  output logic lane_tx_quiet,

  // transmit fifo, write side; bit 128 tags the quiet entry
  input  logic fifo_clear,
  input  logic [$clog2(TX_FIFO_DEPTH):0] fifo_used,
  output logic fifo_write,
  output logic [WORD_BITS:0] fifo_entry
);

  localparam int USED_BITS = $clog2(TX_FIFO_DEPTH) + 1;
  localparam int SPACE_BITS = USED_BITS + 1;
  localparam logic [6:0] BLOCK_LAST = 7'(BLOCK_WORDS - 1);
  localparam logic [6:0] REJOIN_SLOT = 7'(BLOCK_WORDS - TX_START_LEVEL);
  localparam logic [6:0] REJOIN_ZEROS = BLOCK_LAST - REJOIN_SLOT;

  typedef enum logic [2:0] {
    PHASE_QUIET,
    PHASE_MARKER,
    PHASE_ZEROS,
    PHASE_QUIET_ENTRY,
    PHASE_SLOTS
  } phase_t;

  typedef enum logic [1:0] {
    KIND_DATA,
    KIND_WAKE,
    KIND_REFRESH,
    KIND_SLEEP
  } kind_t;

  logic [WORD_BITS-1:0] slot_data;
  logic slot_valid;
  logic lpi;
  logic refresh;

  phase_t phase;
  kind_t kind;
  logic [6:0] granted;
  logic [6:0] zeros_left;
  logic zeros_taken;
  logic [4:0] wake_blocks;
  logic [7:0] data_blocks;
  logic [7:0] marker_count;
  logic [2:0] ready_history;

  logic [6:0] received;
  logic [2:0] pending_own;
  logic [2:0] pending_block;
  logic [2:0] block_history;
  logic [2:0] own_history;
  logic [2:0] own_open;
  logic [6:0] own_asked;
  logic [6:0] own_left;
  logic block_ready;
  logic marker_due;
  logic [SPACE_BITS-1:0] space_base;
  logic room;
  logic [6:0] open_count;
  logic block_end;
  logic refresh_end;
  logic refresh_next;
  logic possibly_last;
  logic at_boundary;
  logic block_slot;
  logic own_sequence;
  logic own_grant;
  logic own_slot;
  logic marker_write;
  logic rejoining;
  logic rejoin;
  logic [1:0] marker_type;
  logic [WORD_BITS-1:0] marker_word;

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      lpi <= 1'b1;
      refresh <= 1'b0;
    end else begin
      slot_valid <= lane_tx_valid;
      lpi <= lane_tx_lpi;
      refresh <= lane_tx_refresh;
    end
  end

  always_ff @(posedge clk) begin
    slot_data <= lane_tx_data;
  end

  // a ready issued in cycle n is answered by slot_valid in cycle n+4. Every word that enters
  // the fifo, the lane's own words included, is written on such a grant, which the top gives to
  // all lanes at once, so every sequencer moves through the same states in the same cycles. The
  // block and own terms depend only on grants and count their own open cycles as if granted, so
  // no block or own sequence is overfilled. The room term is the lane's own and counts its open
  // readies.
  assign received = granted + 7'(slot_valid);
  assign pending_own = 3'(lane_tx_ready) + 3'(ready_history[0]) + 3'(ready_history[1]) + 3'(ready_history[2]);
  assign pending_block = 3'(block_ready) + 3'(block_history[0]) + 3'(block_history[1]) + 3'(block_history[2]);
  assign block_end = (phase == PHASE_SLOTS) && slot_valid && (granted == BLOCK_LAST);
  assign open_count = received + 7'(pending_block);

  // own words: every word of the sequence in progress
  assign own_sequence = (phase == PHASE_MARKER) || (phase == PHASE_ZEROS) || (phase == PHASE_QUIET_ENTRY);
  assign own_grant = slot_valid && own_sequence;
  assign own_open = 3'(lane_tx_own) + 3'(own_history[0]) + 3'(own_history[1]) + 3'(own_history[2]);
  assign own_asked = 7'(own_open) + 7'(own_grant);

  always_comb begin
    case (phase)
      PHASE_MARKER: begin
        own_left = (kind == KIND_WAKE) ? 7'd1 : 7'(BLOCK_WORDS + 1);
      end
      PHASE_ZEROS: own_left = zeros_left + ((kind == KIND_SLEEP) ? 7'd2 : 7'd1);
      PHASE_QUIET_ENTRY: own_left = 7'd1;
      default: own_left = '0;
    endcase
  end

  assign own_slot = own_sequence && (own_asked < own_left);

  // a ready that may take the block's last slot, or the last own word before a WAKE block,
  // also keeps room for the next block's first slot and its marker; both limits are compared
  // at once to keep the adders short
  assign possibly_last = (open_count == 7'(BLOCK_WORDS - 1)) || (own_sequence && (own_asked == own_left - 7'd1));
  assign space_base = SPACE_BITS'(fifo_used) + SPACE_BITS'(slot_valid) + SPACE_BITS'(marker_due) + SPACE_BITS'(pending_own);
  assign room = possibly_last ? (space_base <= SPACE_BITS'(TX_FIFO_DEPTH - 3)) : (space_base <= SPACE_BITS'(TX_FIFO_DEPTH - 1));

  // at a block end, refresh blocks included, and when the WAKE marker out of quiet is granted,
  // nothing is open on any lane, so every lane raises the next block's first ready at once without
  // a room check and that word is granted for certain
  assign refresh_end = own_grant && (phase == PHASE_ZEROS) && (kind == KIND_REFRESH) && (zeros_left == '0);
  assign refresh_next = refresh_end && lpi && refresh;
  assign at_boundary = ((block_end || refresh_end) && !lpi) || (own_grant && (phase == PHASE_MARKER) && (kind == KIND_WAKE));
  assign block_slot = (phase == PHASE_SLOTS) && !block_end && (open_count < 7'(BLOCK_WORDS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_tx_ready <= 1'b0;
      lane_tx_start <= 1'b0;
      lane_tx_own <= 1'b0;
      own_history <= '0;
      ready_history <= '0;
      block_ready <= 1'b0;
      block_history <= '0;
    end else begin
      lane_tx_ready <= at_boundary || refresh_next || ((block_slot || own_slot) && room);
      lane_tx_start <= at_boundary;
      lane_tx_own <= own_slot || refresh_next;
      own_history <= {own_history[1:0], lane_tx_own};
      ready_history <= {ready_history[1:0], lane_tx_ready};
      block_ready <= at_boundary || block_slot;
      block_history <= {block_history[1:0], block_ready};
    end
  end

  // a marker at a block boundary comes without a grant, in the cycle after the block's last word
  assign marker_write = marker_due && (fifo_used < USED_BITS'(TX_FIFO_DEPTH));

  always_comb begin
    case (kind)
      KIND_WAKE: marker_type = MARKER_WAKE;
      KIND_REFRESH: marker_type = MARKER_REFRESH;
      KIND_SLEEP: marker_type = MARKER_SLEEP;
      default: marker_type = MARKER_NORMAL;
    endcase
  end

  assign marker_word = {MARKER_PATTERN, {4{marker_type[1]}}, {4{marker_type[0]}}, marker_count, ~marker_count, 8'h00};

  // a fifo cleared by a tx reset outside quiet restarts empty while the other lanes keep their
  // level. Its words are dropped up to the last TX_START_LEVEL words of a data or refresh block, so
  // its reader starts with the level that the block end leaves on every lane. Sleep words are taken
  // at once, because no block end follows them before quiet. The zero words taken are flagged a
  // cycle ahead to keep the fifo's write enable short.
  assign rejoin = ((phase == PHASE_SLOTS) && slot_valid && (granted == REJOIN_SLOT)) ||
                  ((phase == PHASE_ZEROS) && zeros_taken) || (phase == PHASE_QUIET_ENTRY) ||
                  ((phase == PHASE_MARKER) && (kind != KIND_WAKE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rejoining <= 1'b0;
    end else if (fifo_clear) begin
      rejoining <= (phase != PHASE_QUIET);
    end else if (rejoin || (phase == PHASE_QUIET)) begin
      rejoining <= 1'b0;
    end
  end

  always_comb begin
    fifo_write = (slot_valid || marker_write) && (!rejoining || rejoin);
    if ((phase == PHASE_MARKER) || marker_due) begin
      fifo_entry = {1'b0, marker_word};
    end else if (phase == PHASE_QUIET_ENTRY) begin
      fifo_entry = {1'b1, {WORD_BITS{1'b0}}};
    end else if (phase == PHASE_SLOTS) begin
      fifo_entry = {1'b0, slot_data};
    end else begin
      fifo_entry = '0;
    end
  end

  // block sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_QUIET;
      kind <= KIND_SLEEP;
      granted <= '0;
      zeros_left <= '0;
      zeros_taken <= 1'b0;
      wake_blocks <= '0;
      data_blocks <= '0;
      marker_count <= '0;
      marker_due <= 1'b0;
    end else begin
      if (marker_write) begin
        marker_due <= 1'b0;
        marker_count <= marker_count + 1'b1;
      end
      case (phase)
        PHASE_QUIET: begin
          if (!lpi) begin
            kind <= KIND_WAKE;
            wake_blocks <= '0;
            phase <= PHASE_MARKER;
          end else if (refresh) begin
            kind <= KIND_REFRESH;
            phase <= PHASE_MARKER;
          end
        end

        PHASE_MARKER: begin
          if (own_grant) begin
            marker_count <= marker_count + 1'b1;
            granted <= '0;
            if (kind == KIND_REFRESH) begin
              zeros_left <= BLOCK_LAST;
              zeros_taken <= 1'b0;
              phase <= PHASE_ZEROS;
            end else begin
              phase <= PHASE_SLOTS;
            end
          end
        end

        PHASE_ZEROS: begin
          if (own_grant) begin
            zeros_left <= zeros_left - 1'b1;
            zeros_taken <= (kind == KIND_SLEEP) || (zeros_left == REJOIN_ZEROS + 7'd1);
            if (zeros_left == '0) begin
              if (kind == KIND_SLEEP) begin
                phase <= PHASE_QUIET_ENTRY;
              end else begin
                marker_due <= 1'b1;
                if (!lpi) begin
                  kind <= KIND_WAKE;
                  wake_blocks <= '0;
                  granted <= '0;
                  phase <= PHASE_SLOTS;
                end else if (refresh) begin
                  zeros_left <= BLOCK_LAST;
                  zeros_taken <= 1'b0;
                end else begin
                  kind <= KIND_SLEEP;
                  zeros_left <= 7'(SLEEP_FILL_WORDS - 1);
                  zeros_taken <= 1'b1;
                end
              end
            end
          end
        end

        PHASE_QUIET_ENTRY: begin
          if (own_grant) begin
            phase <= PHASE_QUIET;
          end
        end

        PHASE_SLOTS: begin
          if (slot_valid) begin
            granted <= granted + 1'b1;
          end
          if (block_end) begin
            granted <= '0;
            if (lpi) begin
              kind <= KIND_SLEEP;
              zeros_left <= 7'(SLEEP_FILL_WORDS - 1);
              zeros_taken <= 1'b1;
              marker_due <= 1'b1;
              phase <= PHASE_ZEROS;
            end else if (kind == KIND_WAKE) begin
              if (wake_blocks == 5'(RAPID_WAKE_BLOCKS - 1)) begin
                kind <= KIND_DATA;
                data_blocks <= '0;
              end else begin
                wake_blocks <= wake_blocks + 1'b1;
              end
              marker_due <= 1'b1;
            end else if (data_blocks == 8'(BLOCKS_PER_NORMAL - 1)) begin
              data_blocks <= '0;
              marker_due <= 1'b1;
            end else begin
              data_blocks <= data_blocks + 1'b1;
            end
          end
        end

        default: phase <= PHASE_QUIET;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_tx_quiet <= 1'b1;
    end else begin
      lane_tx_quiet <= (phase == PHASE_QUIET) && (fifo_used == '0);
    end
  end

endmodule
