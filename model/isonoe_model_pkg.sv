package isonoe_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // line and framing
  localparam int LANES = 8;
  localparam int WORD_BITS = 128;
  localparam int BLOCK_WORDS = 85;
  localparam int RAPID_PERIOD_WORDS = BLOCK_WORDS + 1;
  localparam int NORMAL_BLOCKS = 256;
  localparam int NORMAL_PERIOD_WORDS = NORMAL_BLOCKS * BLOCK_WORDS + 1;
  localparam int SLEEP_FILL_WORDS = 16;
  localparam int RAPID_WAKE_BLOCKS = 24;
  localparam int SKEW_LIMIT_WORDS = 96;

  // codewords
  localparam int SYMBOL_BITS = 10;
  localparam int FIELD_SIZE = 1024;
  localparam int FIELD_ORDER = FIELD_SIZE - 1;
  localparam int PRIMITIVE_POLY = 'h409;
  localparam int CODEWORD_SYMBOLS = 544;
  localparam int MESSAGE_SYMBOLS = 514;
  localparam int PARITY_SYMBOLS = CODEWORD_SYMBOLS - MESSAGE_SYMBOLS;
  localparam int CODEWORDS_PER_BLOCK = 16;
  localparam int SHARE_SYMBOLS = CODEWORD_SYMBOLS / LANES;
  localparam int LANE_BLOCK_BITS = BLOCK_WORDS * WORD_BITS;

  // marker word
  localparam int PATTERN_BITS = 96;
  localparam bit [PATTERN_BITS-1:0] MARKER_PATTERN = 96'h6e7b317e2a9191b6187c7aaf;
  localparam int MARKER_TOLERANCE = 3;
  localparam int LOCK_MISS_LIMIT = 3;

  // hunt sizing follows the design's own constant, which may be 8 to 32
  localparam int HUNT_OFFSETS = isonoe_pkg::HUNT_OFFSETS;
  localparam int HUNT_GROUPS = (WORD_BITS + HUNT_OFFSETS - 1) / HUNT_OFFSETS;

  typedef bit [WORD_BITS-1:0] word_t;
  typedef bit [LANES-1:0][WORD_BITS-1:0] row_words_t;
  typedef bit [SYMBOL_BITS-1:0] symbol_t;
  typedef symbol_t codeword_t [CODEWORD_SYMBOLS];
  typedef symbol_t message_t [MESSAGE_SYMBOLS];
  typedef word_t lane_block_t [BLOCK_WORDS];

  typedef enum bit [1:0] {
    KIND_NORMAL = 2'd0,
    KIND_WAKE = 2'd1,
    KIND_REFRESH = 2'd2,
    KIND_SLEEP = 2'd3
  } marker_kind_t;

  typedef struct {
    int pattern_errors;
    bit pattern_ok;
    bit type_valid;
    marker_kind_t kind;
    bit [7:0] count;
    bit count_ok;
  } marker_fields_t;

  // error reporting, shared by every class of the bench
  int failures;
  int failure_print_limit = 40;

  function automatic void fail(string message);
    failures++;
    if (failures <= failure_print_limit) begin
      $display("BENCH FAIL %0.1f ns %s", $realtime, message);
    end
  endfunction

  function automatic int popcount(bit [127:0] value);
    int total = 0;
    for (int i = 0; i < 128; i++) begin
      total += int'(value[i]);
    end
    return total;
  endfunction

  // galois field tables
  int field_exp [2 * FIELD_ORDER];
  int field_log [FIELD_SIZE];
  symbol_t generator [PARITY_SYMBOLS + 1];
  bit tables_ready;

  function automatic void build_tables();
    int value = 1;
    if (tables_ready) begin
      return;
    end
    for (int i = 0; i < FIELD_ORDER; i++) begin
      field_exp[i] = value;
      field_exp[i + FIELD_ORDER] = value;
      field_log[value] = i;
      value = value << 1;
      if ((value & FIELD_SIZE) != 0) begin
        value = value ^ PRIMITIVE_POLY;
      end
    end
    field_log[0] = -1;

    // generator polynomial, coefficient k of x^k, roots alpha^0 to alpha^29
    foreach (generator[k]) begin
      generator[k] = '0;
    end
    generator[0] = 10'd1;
    for (int root = 0; root < PARITY_SYMBOLS; root++) begin
      for (int k = root + 1; k > 0; k--) begin
        generator[k] = generator[k - 1] ^ field_multiply(generator[k], field_power(root));
      end
      generator[0] = field_multiply(generator[0], field_power(root));
    end
    tables_ready = 1'b1;
  endfunction

  function automatic symbol_t field_multiply(symbol_t a, symbol_t b);
    if (a == 0 || b == 0) begin
      return '0;
    end
    return symbol_t'(field_exp[field_log[a] + field_log[b]]);
  endfunction

  function automatic symbol_t field_power(int exponent);
    int e = exponent % FIELD_ORDER;
    if (e < 0) begin
      e += FIELD_ORDER;
    end
    return symbol_t'(field_exp[e]);
  endfunction

  // systematic rs(544,514) encoder, c_0 is the highest power
  class rs_encoder;
    symbol_t message [MESSAGE_SYMBOLS];
    symbol_t codeword [CODEWORD_SYMBOLS];
    int generator_log [PARITY_SYMBOLS];

    function new();
      build_tables();
      for (int k = 0; k < PARITY_SYMBOLS; k++) begin
        generator_log[k] = field_log[generator[k]];
      end
    endfunction

    function void encode();
      symbol_t remainder [PARITY_SYMBOLS];
      for (int k = 0; k < PARITY_SYMBOLS; k++) begin
        remainder[k] = '0;
      end
      for (int i = 0; i < MESSAGE_SYMBOLS; i++) begin
        symbol_t feedback = message[i] ^ remainder[PARITY_SYMBOLS - 1];
        int feedback_log = field_log[feedback];
        codeword[i] = message[i];
        for (int k = PARITY_SYMBOLS - 1; k > 0; k--) begin
          remainder[k] = remainder[k - 1];
          if (feedback != 0) begin
            remainder[k] ^= symbol_t'(field_exp[feedback_log + generator_log[k]]);
          end
        end
        remainder[0] = (feedback != 0) ? symbol_t'(field_exp[feedback_log + generator_log[0]]) : '0;
      end
      for (int k = 0; k < PARITY_SYMBOLS; k++) begin
        codeword[MESSAGE_SYMBOLS + k] = remainder[PARITY_SYMBOLS - 1 - k];
      end
    endfunction
  endclass

  function automatic void rs_encode(input message_t message, output codeword_t codeword);
    rs_encoder encoder = new();
    for (int i = 0; i < MESSAGE_SYMBOLS; i++) begin
      encoder.message[i] = message[i];
    end
    encoder.encode();
    for (int j = 0; j < CODEWORD_SYMBOLS; j++) begin
      codeword[j] = encoder.codeword[j];
    end
  endfunction

  // s_i = c(alpha^i) by horner
  function automatic symbol_t syndrome(input codeword_t codeword, input int root);
    symbol_t value = '0;
    symbol_t step;
    build_tables();
    step = field_power(root);
    for (int j = 0; j < CODEWORD_SYMBOLS; j++) begin
      value = field_multiply(value, step) ^ codeword[j];
    end
    return value;
  endfunction

  // a lane's share: symbols j = 8i + lane
  function automatic void partial_syndromes(input codeword_t codeword, input int lane,
                                            output symbol_t s0, output symbol_t s1);
    build_tables();
    s0 = '0;
    s1 = '0;
    for (int i = 0; i < SHARE_SYMBOLS; i++) begin
      int j = LANES * i + lane;
      s0 ^= codeword[j];
      s1 ^= field_multiply(codeword[j], field_power(CODEWORD_SYMBOLS - 1 - j));
    end
  endfunction

  function automatic bit codeword_passes(input codeword_t codeword);
    return syndrome(codeword, 0) == 0 && syndrome(codeword, 1) == 0;
  endfunction

  // symbol j of codeword k sits on lane j mod 8, lane symbol 68k + j div 8
  function automatic int symbol_lane(int j);
    return j % LANES;
  endfunction

  function automatic int symbol_stream_bit(int codeword_index, int j, int bit_index);
    return SYMBOL_BITS * (SHARE_SYMBOLS * codeword_index + j / LANES) + bit_index;
  endfunction

  function automatic void deal_block(input codeword_t codewords [CODEWORDS_PER_BLOCK],
                                     output row_words_t rows [BLOCK_WORDS]);
    for (int w = 0; w < BLOCK_WORDS; w++) begin
      rows[w] = '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int s = 0; s < CODEWORDS_PER_BLOCK * SHARE_SYMBOLS; s++) begin
        symbol_t symbol = codewords[s / SHARE_SYMBOLS][LANES * (s % SHARE_SYMBOLS) + lane];
        for (int b = 0; b < SYMBOL_BITS; b++) begin
          int t = SYMBOL_BITS * s + b;
          rows[t / WORD_BITS][lane][t % WORD_BITS] = symbol[b];
        end
      end
    end
  endfunction

  function automatic void gather_codeword(input row_words_t rows [BLOCK_WORDS], input int codeword_index,
                                          output codeword_t codeword);
    for (int j = 0; j < CODEWORD_SYMBOLS; j++) begin
      for (int b = 0; b < SYMBOL_BITS; b++) begin
        int t = symbol_stream_bit(codeword_index, j, b);
        codeword[j][b] = rows[t / WORD_BITS][symbol_lane(j)][t % WORD_BITS];
      end
    end
  endfunction

  // marker word
  function automatic word_t build_marker(marker_kind_t kind, bit [7:0] count);
    word_t word;
    word[127:32] = MARKER_PATTERN;
    word[31:28] = {4{kind[1]}};
    word[27:24] = {4{kind[0]}};
    word[23:16] = count;
    word[15:8] = ~count;
    word[7:0] = 8'h00;
    return word;
  endfunction

  function automatic bit decode_copies(bit [3:0] copies, output bit valid);
    int ones = popcount({124'd0, copies});
    valid = ones != 2;
    return ones >= 3;
  endfunction

  function automatic marker_fields_t parse_marker(word_t word, int tolerance = MARKER_TOLERANCE);
    marker_fields_t fields;
    bit high_valid;
    bit low_valid;
    bit high;
    bit low;
    fields.pattern_errors = popcount({32'd0, word[127:32] ^ MARKER_PATTERN});
    fields.pattern_ok = fields.pattern_errors <= tolerance;
    high = decode_copies(word[31:28], high_valid);
    low = decode_copies(word[27:24], low_valid);
    fields.type_valid = high_valid && low_valid;
    fields.kind = marker_kind_t'({high, low});
    fields.count = word[23:16];
    fields.count_ok = fields.type_valid && word[23:16] == ~word[15:8];
    return fields;
  endfunction

  // receive window {word t, word t-1}, older word in the low half
  function automatic word_t align(bit [2*WORD_BITS-1:0] window, int offset);
    return window[offset +: WORD_BITS];
  endfunction

  function automatic bit hunt_match(bit [2*WORD_BITS-1:0] window, int offset, int tolerance = MARKER_TOLERANCE);
    return parse_marker(align(window, offset), tolerance).pattern_ok;
  endfunction

  // the line as the receiver sees it: a marker at bit 0 of a sent word starts at bit offset of the received word
  function automatic word_t channel_word(word_t current, word_t previous, int offset);
    bit [2*WORD_BITS-1:0] pair = {current, previous};
    if (offset == 0) begin
      return current;
    end
    return pair[WORD_BITS - offset +: WORD_BITS];
  endfunction

  // hunt expectations
  function automatic int hunt_group(int offset);
    return offset / HUNT_OFFSETS;
  endfunction

  function automatic int fast_pass_words();
    return RAPID_PERIOD_WORDS * HUNT_GROUPS;
  endfunction

  // pairing: skew is the spread of the lanes' line delays, measured in data words written
  function automatic int line_skew(int delays [LANES]);
    int low = delays[0];
    int high = delays[0];
    foreach (delays[i]) begin
      if (delays[i] < low) begin
        low = delays[i];
      end
      if (delays[i] > high) begin
        high = delays[i];
      end
    end
    return high - low;
  endfunction

  function automatic int written_skew(int line_words);
    return (line_words < RAPID_PERIOD_WORDS) ? line_words : line_words - 1;
  endfunction

  function automatic bit skew_accepted(int written_words);
    return written_words <= SKEW_LIMIT_WORDS;
  endfunction

  // latest wake from quiet: detect and gates with lane_rehunt through the lane stages (43 core cycles),
  // the hunt through the last group in use, the lagging lane's copy of the first common count, its next
  // block, the north pipeline (30 core cycles) and one rapid period for each try or marker that a line
  // error costs
  function automatic real wake_bound_ns(int offsets [LANES], int delays [LANES], real core_period_ns,
                                        real lane_period_ns, int extra_periods);
    int last_group = 0;
    int words;
    foreach (offsets[i]) begin
      if (hunt_group(offsets[i]) > last_group) begin
        last_group = hunt_group(offsets[i]);
      end
    end
    words = RAPID_PERIOD_WORDS * (last_group + 2 + extra_periods) + line_skew(delays) + 4;
    return 73.0 * core_period_ns + real'(words) * lane_period_ns;
  endfunction

  // payload rate at the north edge in data mode
  function automatic real data_mode_gbps(real lane_period_ns);
    return real'(LANES * WORD_BITS) / lane_period_ns * real'(NORMAL_PERIOD_WORDS - 1) / real'(NORMAL_PERIOD_WORDS);
  endfunction

  // small deterministic generator for message symbols
  function automatic bit [31:0] next_random(ref bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // far transmitter
  typedef enum int {
    FAR_QUIET,
    FAR_WAKE,
    FAR_DATA,
    FAR_SLEEP,
    FAR_REFRESH
  } far_state_t;

  typedef struct {
    int block;
    int index;
    bit before_sleep;
    row_words_t words;
  } data_row_t;

  typedef struct {
    row_words_t words;
    bit active;
    bit marker;
    marker_kind_t kind;
  } line_word_t;

  typedef enum int {
    ERROR_MARKER,
    ERROR_DATA,
    REPLACE_DATA
  } error_kind_t;

  typedef struct {
    error_kind_t kind;
    int lane;
    int first_block;
    int last_block;
    int index;
    word_t mask;
  } error_rule_t;

  class far_end;
    far_state_t state;
    bit [7:0] count;
    int wake_blocks_left;
    int rapid_blocks = RAPID_WAKE_BLOCKS;
    int refresh_blocks_left;
    int data_blocks;
    int block_number;
    bit wake_request;
    bit sleep_request;
    bit cut_request;
    int refresh_request;
    bit [31:0] random_state;
    bit [31:0] noise_state = 32'h9E37_79B9;

    line_word_t pending [$];
    error_rule_t rules [$];
    data_row_t rows [$];

    rs_encoder encoder;
    row_words_t block_rows [BLOCK_WORDS];

    localparam int RING = 512;
    line_word_t ring [RING];
    longint generated;

    function new(bit [31:0] seed = 32'h1234_5679, bit [7:0] first_count = 8'd0);
      build_tables();
      encoder = new();
      state = FAR_QUIET;
      count = first_count;
      random_state = seed | 32'd1;
      generated = 0;
    endfunction

    // start already in data mode, with the next normal marker after the given number of blocks
    function void start_in_data(int blocks_before_marker);
      state = FAR_DATA;
      data_blocks = NORMAL_BLOCKS - blocks_before_marker;
      block_number = 0;
    endfunction

    function void request_wake();
      wake_request = 1'b1;
    endfunction

    function void request_sleep();
      sleep_request = 1'b1;
    endfunction

    // the line goes quiet at once, with no sleep marker
    function void request_cut();
      cut_request = 1'b1;
    endfunction

    function void request_refresh(int blocks);
      refresh_request = blocks;
    endfunction

    function void add_rule(error_kind_t kind, int lane, int first_block, int last_block, int index, word_t mask);
      error_rule_t rule;
      rule.kind = kind;
      rule.lane = lane;
      rule.first_block = first_block;
      rule.last_block = last_block;
      rule.index = index;
      rule.mask = mask;
      rules.push_back(rule);
    endfunction

    // flip one bit of symbol j of codeword k on the line
    function void add_codeword_error(int first_block, int last_block, int codeword_index, int j, int bit_index);
      int t = symbol_stream_bit(codeword_index, j, bit_index);
      word_t mask = '0;
      mask[t % WORD_BITS] = 1'b1;
      add_rule(ERROR_DATA, symbol_lane(j), first_block, last_block, t / WORD_BITS, mask);
    endfunction

    function void clear_rules();
      rules.delete();
    endfunction

    function void drop_rules_before(int block);
      error_rule_t kept [$];
      foreach (rules[r]) begin
        if (rules[r].last_block >= block) begin
          kept.push_back(rules[r]);
        end
      end
      rules = kept;
    endfunction

    function word_t apply_rules(error_kind_t kind, int lane, int index, word_t word);
      word_t result = word;
      foreach (rules[r]) begin
        if (rules[r].lane == lane && block_number >= rules[r].first_block && block_number <= rules[r].last_block) begin
          if (kind == ERROR_MARKER && rules[r].kind == ERROR_MARKER) begin
            result ^= rules[r].mask;
          end
          if (kind == ERROR_DATA && rules[r].kind == ERROR_DATA && rules[r].index == index) begin
            result ^= rules[r].mask;
          end
          if (kind == ERROR_DATA && rules[r].kind == REPLACE_DATA && rules[r].index == index) begin
            result = rules[r].mask;
          end
        end
      end
      return result;
    endfunction

    function void push_marker(marker_kind_t kind);
      line_word_t entry;
      entry.active = 1'b1;
      entry.marker = 1'b1;
      entry.kind = kind;
      for (int lane = 0; lane < LANES; lane++) begin
        entry.words[lane] = apply_rules(ERROR_MARKER, lane, 0, build_marker(kind, count));
      end
      count++;
      pending.push_back(entry);
    endfunction

    function void push_fill(int words, bit active);
      line_word_t entry;
      entry.words = '0;
      entry.active = active;
      entry.marker = 1'b0;
      entry.kind = KIND_NORMAL;
      repeat (words) begin
        pending.push_back(entry);
      end
    endfunction

    // random words, as a SerDes whose detect stays high passes them on from an undriven line
    function void push_noise(int words);
      line_word_t entry;
      entry.active = 1'b1;
      entry.marker = 1'b0;
      entry.kind = KIND_NORMAL;
      repeat (words) begin
        for (int lane = 0; lane < LANES; lane++) begin
          for (int part = 0; part < WORD_BITS / 32; part++) begin
            entry.words[lane][32 * part +: 32] = next_random(noise_state);
          end
        end
        pending.push_back(entry);
      end
    endfunction

    // the 85 zero words of a refresh block, with any data rules of the block applied
    function void push_refresh_words();
      line_word_t entry;
      entry.active = 1'b1;
      entry.marker = 1'b0;
      entry.kind = KIND_REFRESH;
      for (int w = 0; w < BLOCK_WORDS; w++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          entry.words[lane] = apply_rules(ERROR_DATA, lane, w, '0);
        end
        pending.push_back(entry);
      end
    endfunction

    // a 128-bit word placed at any bit position of a block: two data rules on neighbouring words
    function void add_placed_word(int lane, int block, int bit_position, word_t word);
      int w = bit_position / WORD_BITS;
      int shift = bit_position % WORD_BITS;
      bit [2*WORD_BITS-1:0] placed = {{WORD_BITS{1'b0}}, word} << shift;
      add_rule(ERROR_DATA, lane, block, block, w, placed[WORD_BITS-1:0]);
      if (shift != 0) begin
        add_rule(ERROR_DATA, lane, block, block, w + 1, placed[2*WORD_BITS-1:WORD_BITS]);
      end
    endfunction

    function void push_data_block();
      line_word_t entry;
      data_row_t row;
      for (int w = 0; w < BLOCK_WORDS; w++) begin
        block_rows[w] = '0;
      end
      for (int k = 0; k < CODEWORDS_PER_BLOCK; k++) begin
        for (int i = 0; i < MESSAGE_SYMBOLS; i++) begin
          encoder.message[i] = symbol_t'(next_random(random_state));
        end
        encoder.encode();

        // symbol j to lane j mod 8, lane symbol 68k + j div 8
        for (int j = 0; j < CODEWORD_SYMBOLS; j++) begin
          for (int b = 0; b < SYMBOL_BITS; b++) begin
            int t = symbol_stream_bit(k, j, b);
            block_rows[t / WORD_BITS][symbol_lane(j)][t % WORD_BITS] = encoder.codeword[j][b];
          end
        end
      end
      entry.active = 1'b1;
      entry.marker = 1'b0;
      entry.kind = KIND_NORMAL;
      for (int w = 0; w < BLOCK_WORDS; w++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          entry.words[lane] = apply_rules(ERROR_DATA, lane, w, block_rows[w][lane]);
        end
        pending.push_back(entry);
        row.block = block_number;
        row.index = w;
        row.before_sleep = 1'b0;
        row.words = entry.words;
        rows.push_back(row);
      end
    endfunction

    function void start_sleep();
      if (rows.size() > 0 && state != FAR_REFRESH) begin
        rows[rows.size() - 1].before_sleep = 1'b1;
      end
      sleep_request = 1'b0;
      push_marker(KIND_SLEEP);
      push_fill(SLEEP_FILL_WORDS, 1'b1);
      state = FAR_SLEEP;
    endfunction

    function void start_wake();
      wake_request = 1'b0;
      block_number = 0;
      wake_blocks_left = rapid_blocks;
      state = FAR_WAKE;
    endfunction

    // the next block, chosen at a block boundary
    function void next_segment();
      case (state)
        FAR_QUIET: begin
          if (wake_request) begin
            start_wake();
            next_segment();
          end else if (refresh_request > 0) begin
            refresh_blocks_left = refresh_request;
            refresh_request = 0;
            block_number = 0;
            state = FAR_REFRESH;
            next_segment();
          end else begin
            sleep_request = 1'b0;
            push_fill(1, 1'b0);
          end
        end
        FAR_SLEEP: begin
          state = FAR_QUIET;
          next_segment();
        end
        FAR_REFRESH: begin
          if (wake_request) begin
            start_wake();
            next_segment();
          end else if (refresh_blocks_left > 0 && !sleep_request) begin
            refresh_blocks_left--;
            push_marker(KIND_REFRESH);
            push_refresh_words();
            block_number++;
          end else begin
            start_sleep();
          end
        end
        FAR_WAKE: begin
          if (sleep_request) begin
            start_sleep();
          end else if (wake_blocks_left > 0) begin
            wake_blocks_left--;
            push_marker(KIND_WAKE);
            push_data_block();
            block_number++;
          end else begin
            state = FAR_DATA;
            data_blocks = NORMAL_BLOCKS;
            next_segment();
          end
        end
        FAR_DATA: begin
          if (sleep_request) begin
            start_sleep();
          end else if (data_blocks >= NORMAL_BLOCKS) begin
            data_blocks = 1;
            push_marker(KIND_NORMAL);
            push_data_block();
            block_number++;
          end else begin
            data_blocks++;
            push_data_block();
            block_number++;
          end
        end
      endcase
    endfunction

    function void generate_to(longint index);
      while (generated <= index) begin
        if (cut_request) begin
          cut_request = 1'b0;
          pending.delete();
          state = FAR_QUIET;
        end
        if (pending.size() == 0) begin
          next_segment();
        end
        ring[int'(generated % RING)] = pending.pop_front();
        generated++;
      end
    endfunction

    // word of one lane at a far-end index; before the start the line is quiet
    function word_t lane_word(int lane, longint index);
      if (index < 0) begin
        return '0;
      end
      generate_to(index);
      if (generated - index > RING) begin
        fail("far end history overrun");
      end
      return ring[int'(index % RING)].words[lane];
    endfunction

    function bit lane_active(longint index);
      if (index < 0) begin
        return 1'b0;
      end
      generate_to(index);
      return ring[int'(index % RING)].active;
    endfunction

    function line_word_t line_at(longint index);
      generate_to(index);
      return ring[int'(index % RING)];
    endfunction
  endclass

  // receive scoreboard at the north edge: every beat is the next row of the far end's data
  class north_scoreboard;
    far_end far;
    bit releasing;
    int position;
    longint beats;
    longint episodes;
    int beats_since_start;
    bit stop_allowed;
    bit zero_rows_allowed;
    bit ended_by_sleep;
    int cycles_after_sleep_row;
    bit previous_lpi;
    int first_block;
    realtime last_beat_time;

    localparam int KEEP_ROWS = 4096;

    function new(far_end far);
      this.far = far;
      position = -1;
      previous_lpi = 1'b1;
    endfunction

    function void trim();
      int drop = 0;
      if (releasing) begin
        drop = position;
      end else if (far.rows.size() > KEEP_ROWS) begin
        drop = far.rows.size() - KEEP_ROWS;
      end
      repeat (drop) begin
        void'(far.rows.pop_front());
      end
      if (releasing) begin
        position -= drop;
      end
    endfunction

    function int find_row(word_t lane0);
      foreach (far.rows[r]) begin
        if (far.rows[r].words[0] == lane0) begin
          return r;
        end
      end
      return -1;
    endfunction

    function void end_episode(string reason);
      if (!releasing) begin
        return;
      end
      releasing = 1'b0;
      ended_by_sleep = far.rows[position].before_sleep;
      if (!ended_by_sleep && !stop_allowed) begin
        fail($sformatf("north output stopped without a sleep marker or a reported error (%s)", reason));
      end
      position = -1;
    endfunction

    function void sample(bit valid, bit start, bit lpi, bit [LANES*WORD_BITS-1:0] data);
      row_words_t beat = data;

      if (!releasing) begin
        trim();
      end

      if (valid && lpi) begin
        fail("fec_rx_valid with fec_rx_lpi high");
      end
      if (start && !valid) begin
        fail("fec_rx_start without fec_rx_valid");
      end

      // end of release
      if (lpi && !previous_lpi) begin
        end_episode("fec_rx_lpi rose");
      end
      previous_lpi = lpi;

      if (releasing && far.rows[position].before_sleep) begin
        cycles_after_sleep_row++;
        if (cycles_after_sleep_row == 3) begin
          fail("fec_rx_lpi did not rise within 3 cycles after the last word before a sleep marker");
        end
      end

      if (!valid) begin
        return;
      end

      // after the line was cut, the locked lanes pass its zero words until detect falls
      if (zero_rows_allowed && beat == '0) begin
        return;
      end

      if (!releasing) begin
        int r = find_row(beat[0]);
        if (r < 0) begin
          fail($sformatf("released beat matches no word sent by the far end (lane 0 %h)", beat[0]));
          return;
        end
        if (far.rows[r].index != 0) begin
          fail($sformatf("release starts at word %0d of block %0d, not at a block boundary", far.rows[r].index, far.rows[r].block));
        end
        releasing = 1'b1;
        episodes++;
        position = r;
        beats_since_start = 0;
        cycles_after_sleep_row = 0;
        if (episodes == 1) begin
          first_block = far.rows[r].block;
        end
      end else begin
        if (far.rows[position].before_sleep) begin
          fail("north beat after the last word before a sleep marker");
        end
        position++;
        if (position >= far.rows.size()) begin
          fail("north beat ahead of the far end");
          position--;
          return;
        end
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (beat[lane] != far.rows[position].words[lane]) begin
          fail($sformatf("lane %0d word %0d of block %0d: expected %h, seen %h", lane, far.rows[position].index,
                         far.rows[position].block, far.rows[position].words[lane], beat[lane]));
        end
      end
      if (start != (far.rows[position].index == 0)) begin
        fail($sformatf("fec_rx_start %0d on word %0d of a block", start, far.rows[position].index));
      end
      beats++;
      last_beat_time = $realtime;
      trim();
    endfunction
  endclass

  // transmit checker for one lane
  typedef struct {
    word_t data;
    bit start;
  } tx_entry_t;

  typedef enum int {
    TX_RESYNC,
    TX_QUIET,
    TX_BOUNDARY,
    TX_BLOCK,
    TX_SLEEP_FILL
  } tx_check_state_t;

  class tx_lane_checker;
    int lane;
    tx_entry_t expected [$];
    tx_check_state_t state;
    marker_kind_t mode;
    bit [7:0] count;
    bit count_known;
    int words_in_block;
    int blocks_since_normal;
    int wake_blocks;
    bit wake_count_known;
    int fill_words;
    longint markers_seen;
    longint data_words;
    longint quiet_entries;
    longint sleep_markers;
    longint refresh_blocks;
    longint wake_starts;
    bit quiet_is_resync;
    int resync_quiet_words;
    bit zero_inserts_allowed;
    longint zero_inserts;
    longint pushed;
    longint resume_index = -1;
    int resync_words;
    int resume_words;
    bit quiet_seen;

    // a lane refills 8 entries and resumes well within this after a tx reset
    localparam int RESUME_LIMIT_WORDS = 200;

    function new(int lane);
      this.lane = lane;
      state = TX_RESYNC;
    endfunction

    function void push(word_t data, bit start);
      tx_entry_t entry;
      entry.data = data;
      entry.start = start;
      expected.push_back(entry);
      pushed++;
    endfunction

    // after a reset: lenient keeps quiet words from ending the resync, as a lane refilling after a tx reset
    function void resync(bit lenient = 1'b0);
      state = TX_RESYNC;
      quiet_is_resync = lenient;
      resync_quiet_words = 0;
      resume_index = -1;
      resync_words = 0;
      resume_words = -1;
      quiet_seen = !lenient;
      if (!lenient) begin
        count_known = 1'b0;
      end
    endfunction

    function void check_count(marker_fields_t fields);
      if (count_known && fields.count != count + 8'd1) begin
        fail($sformatf("tx lane %0d marker count %0d after %0d", lane, fields.count, count));
      end
      count = fields.count;
      count_known = 1'b1;
    endfunction

    function bit exact_marker(word_t word, output marker_fields_t fields);
      fields = parse_marker(word, 0);
      return fields.pattern_ok && fields.count_ok && word == build_marker(fields.kind, fields.count);
    endfunction

    function void take_data(word_t word);
      tx_entry_t entry;
      if (expected.size() == 0) begin
        fail($sformatf("tx lane %0d sent %h with no word from the neighbor", lane, word));
        return;
      end
      entry = expected.pop_front();
      if (word != entry.data) begin
        fail($sformatf("tx lane %0d word %0d of a block: expected %h, seen %h", lane, words_in_block, entry.data, word));
      end
      if (entry.start != (words_in_block == 0)) begin
        fail($sformatf("tx lane %0d fec_tx_start %0d on word %0d of a block", lane, entry.start, words_in_block));
      end
      data_words++;
    endfunction

    function void start_marker(marker_fields_t fields);
      check_count(fields);
      markers_seen++;
      words_in_block = 0;
      case (fields.kind)
        KIND_WAKE: begin
          if (mode != KIND_WAKE) begin
            wake_blocks = 0;
            wake_count_known = 1'b1;
            wake_starts++;
          end
          wake_blocks++;
          state = TX_BLOCK;
        end
        KIND_REFRESH: begin
          refresh_blocks++;
          state = TX_BLOCK;
        end
        KIND_NORMAL: begin
          blocks_since_normal = 0;
          state = TX_BLOCK;
        end
        KIND_SLEEP: begin
          sleep_markers++;
          fill_words = 0;
          state = TX_SLEEP_FILL;
        end
      endcase
      mode = fields.kind;
    endfunction

    // a marker is due at this boundary, and which kinds may come
    function void boundary(word_t word, bit quiet);
      marker_fields_t fields;
      bit is_marker = exact_marker(word, fields);
      if (quiet) begin
        fail($sformatf("tx lane %0d went quiet without a sleep marker", lane));
        state = TX_QUIET;
        return;
      end
      case (mode)
        KIND_WAKE: begin
          if (!is_marker) begin
            fail($sformatf("tx lane %0d: no marker after a wake block (%h)", lane, word));
            state = TX_RESYNC;
          end else if (!wake_count_known && fields.kind != KIND_REFRESH) begin
            start_marker(fields);
          end else if (wake_blocks < RAPID_WAKE_BLOCKS && fields.kind != KIND_WAKE && fields.kind != KIND_SLEEP) begin
            fail($sformatf("tx lane %0d: %0s marker after %0d wake blocks", lane, fields.kind.name(), wake_blocks));
            start_marker(fields);
          end else if (wake_blocks == RAPID_WAKE_BLOCKS && fields.kind != KIND_NORMAL && fields.kind != KIND_SLEEP) begin
            fail($sformatf("tx lane %0d: %0s marker after the last wake block", lane, fields.kind.name()));
            start_marker(fields);
          end else begin
            start_marker(fields);
          end
        end
        KIND_REFRESH: begin
          if (!is_marker || fields.kind == KIND_NORMAL) begin
            fail($sformatf("tx lane %0d: no refresh, wake or sleep marker after a refresh block (%h)", lane, word));
            state = TX_RESYNC;
          end else begin
            start_marker(fields);
          end
        end
        default: begin
          blocks_since_normal++;
          if (blocks_since_normal == NORMAL_BLOCKS) begin
            if (!is_marker || (fields.kind != KIND_NORMAL && fields.kind != KIND_SLEEP)) begin
              fail($sformatf("tx lane %0d: no normal marker after 256 blocks (%h)", lane, word));
              state = TX_RESYNC;
            end else begin
              start_marker(fields);
            end
          end else if (is_marker && fields.kind == KIND_SLEEP && fields.count == count + 8'd1) begin
            start_marker(fields);
          end else begin
            words_in_block = 0;
            take_data(word);
            words_in_block = 1;
            state = TX_BLOCK;
          end
        end
      endcase
    endfunction

    function void sample(word_t word, bit quiet);
      marker_fields_t fields;
      if (quiet && word != '0) begin
        fail($sformatf("tx lane %0d data %h while tx_quiet", lane, word));
      end
      if (!quiet) begin
        resync_quiet_words = 0;
      end

      // a lane whose FIFO ran dry sends a zero word and the next entry after it; own words come at
      // the pace of the slowest lane too, so a dry lane may also lengthen its sleep fill
      if (zero_inserts_allowed && !quiet && word == '0 && (((state == TX_BLOCK || state == TX_BOUNDARY) &&
          mode != KIND_REFRESH && !(state == TX_BLOCK && expected.size() > 0 && expected[0].data == '0)) ||
          (state == TX_SLEEP_FILL && fill_words == SLEEP_FILL_WORDS))) begin
        zero_inserts++;
        return;
      end
      case (state)
        TX_RESYNC: begin
          // after a tx reset the words already on their way still leave before the lane goes quiet
          resync_words++;
          if (quiet) begin
            quiet_seen = 1'b1;
          end else if (quiet_seen && resume_words < 0) begin
            resume_words = resync_words;
          end
          if (quiet && quiet_is_resync) begin
            resync_quiet_words++;
            if (resync_quiet_words == RESUME_LIMIT_WORDS) begin
              fail($sformatf("tx lane %0d did not resume within %0d words of its reset", lane, RESUME_LIMIT_WORDS));
            end
          end else if (quiet) begin
            state = TX_QUIET;
            mode = KIND_SLEEP;
            expected.delete();
          end else if (exact_marker(word, fields)) begin
            count_known = 1'b0;
            mode = KIND_SLEEP;
            start_marker(fields);
            if (fields.kind == KIND_NORMAL || fields.kind == KIND_WAKE) begin
              while (expected.size() > 0 && !expected[0].start) begin
                void'(expected.pop_front());
              end
              if (resume_index < 0 && quiet_seen) begin
                resume_index = pushed - expected.size();
              end
            end
            if (fields.kind == KIND_WAKE) begin
              wake_count_known = 1'b0;
            end
          end else if (resume_index >= 0) begin
            // once resumed, no word of the neighbor may be skipped until the next marker
            if (expected.size() > 0 && word == expected[0].data) begin
              void'(expected.pop_front());
            end else if (zero_inserts_allowed && word == '0) begin
              zero_inserts++;
            end else begin
              fail($sformatf("tx lane %0d sent %h after resuming, expected %h", lane, word,
                             expected.size() > 0 ? expected[0].data : '0));
            end
          end else if (word != '0) begin
            int found = -1;
            foreach (expected[e]) begin
              if (expected[e].data == word) begin
                found = e;
                break;
              end
            end
            if (found < 0) begin
              fail($sformatf("tx lane %0d sent %h, no word of the neighbor", lane, word));
            end else begin
              if (quiet_seen) begin
                resume_index = pushed - expected.size() + found;
              end
              repeat (found + 1) begin
                void'(expected.pop_front());
              end
            end
          end
        end
        TX_QUIET: begin
          if (!quiet) begin
            if (!exact_marker(word, fields) || (fields.kind != KIND_WAKE && fields.kind != KIND_REFRESH)) begin
              fail($sformatf("tx lane %0d left quiet without a wake or refresh marker (%h)", lane, word));
              state = TX_RESYNC;
            end else begin
              mode = KIND_SLEEP;
              start_marker(fields);
            end
          end
        end
        TX_BLOCK: begin
          if (quiet) begin
            fail($sformatf("tx lane %0d went quiet inside a block", lane));
            state = TX_QUIET;
          end else begin
            if (mode == KIND_REFRESH) begin
              if (word != '0) begin
                fail($sformatf("tx lane %0d refresh word %h is not zero", lane, word));
              end
            end else begin
              take_data(word);
            end
            words_in_block++;
            if (words_in_block == BLOCK_WORDS) begin
              state = TX_BOUNDARY;
            end
          end
        end
        TX_BOUNDARY: begin
          boundary(word, quiet);
        end
        TX_SLEEP_FILL: begin
          if (fill_words < SLEEP_FILL_WORDS) begin
            if (quiet || word != '0) begin
              fail($sformatf("tx lane %0d sleep fill word %0d is %h, quiet %0d", lane, fill_words, word, quiet));
            end
            fill_words++;
          end else if (!quiet) begin
            fail($sformatf("tx lane %0d not quiet after the sleep fill (%h)", lane, word));
            state = TX_RESYNC;
          end else begin
            quiet_entries++;
            state = TX_QUIET;
          end
        end
      endcase
    endfunction
  endclass

  // registers
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_EVENTS = 12'h00C;
  localparam bit [11:0] REG_WAKE_LIMIT = 12'h010;
  localparam bit [11:0] REG_WAKE_TIME = 12'h014;
  localparam bit [11:0] REG_REFRESH_INTERVAL = 12'h018;
  localparam bit [11:0] REG_REFRESH_LENGTH = 12'h01C;
  localparam bit [11:0] REG_SKEW = 12'h020;
  localparam bit [11:0] REG_CHECKS = 12'h024;
  localparam bit [7:0] LANE_STATUS = 8'h00;
  localparam bit [7:0] LANE_CONTROL = 8'h04;
  localparam bit [7:0] LANE_COUNTS = 8'h08;
  localparam bit [7:0] LANE_TX_COUNTS = 8'h0C;

  localparam bit [31:0] ID_VALUE = 32'h49534E01;

  localparam int EVENT_WAKE_LATE = 0;
  localparam int EVENT_SKEW_ERROR = 1;
  localparam int EVENT_CHECK_FAILED = 2;
  localparam int EVENT_LOCK_LOST = 3;
  localparam int EVENT_DETECT_LOST = 4;
  localparam int EVENT_REHUNT = 5;
  localparam int EVENT_LANE_TIMEOUT = 6;

  typedef enum int {
    RX_QUIET = 0,
    RX_WAKING = 1,
    RX_REFRESH = 2,
    RX_CHECKING = 3,
    RX_DATA = 4
  } rx_state_t;

  typedef enum int {
    TX_STATE_QUIET = 0,
    TX_STATE_REFRESH = 1,
    TX_STATE_WAKE = 2,
    TX_STATE_DATA = 3
  } tx_state_t;

  typedef enum int {
    ACCESS_RO,
    ACCESS_RW,
    ACCESS_W1C
  } access_t;

  typedef struct {
    bit [11:0] address;
    string name;
    access_t access;
    bit [31:0] reset_value;
    bit [31:0] field_mask;
  } register_t;

  function automatic bit [11:0] lane_register(int lane, bit [7:0] offset);
    return 12'h100 + 12'(lane) * 12'h100 + 12'(offset);
  endfunction

  function automatic bit top_mapped(bit [11:0] address);
    return address <= REG_CHECKS && address[1:0] == 2'b00;
  endfunction

  // every address is either a top register, an unmapped top address, or a lane's
  function automatic bit answers_error(bit [11:0] address);
    if (address >= 12'h900) begin
      return 1'b1;
    end
    if (address < 12'h100) begin
      return !top_mapped(address);
    end
    return 1'b0;
  endfunction

  class register_model;
    register_t top [$];
    register_t lane [$];
    bit [31:0] shadow [bit [11:0]];

    function void add(ref register_t list [$], input bit [11:0] address, string name, access_t access,
                      bit [31:0] reset_value, bit [31:0] field_mask);
      register_t entry;
      entry.address = address;
      entry.name = name;
      entry.access = access;
      entry.reset_value = reset_value;
      entry.field_mask = field_mask;
      list.push_back(entry);
    endfunction

    function new();
      add(top, REG_ID, "ID", ACCESS_RO, ID_VALUE, 32'hFFFF_FFFF);
      add(top, REG_CONTROL, "CONTROL", ACCESS_RW, 32'h3, 32'h3);
      add(top, REG_STATUS, "STATUS", ACCESS_RO, 32'h0, 32'h00FF_FF37);
      add(top, REG_EVENTS, "EVENTS", ACCESS_W1C, 32'h0, 32'h7F);
      add(top, REG_WAKE_LIMIT, "WAKE_LIMIT", ACCESS_RW, 32'd2125, 32'hFFFF);
      add(top, REG_WAKE_TIME, "WAKE_TIME", ACCESS_RO, 32'h0, 32'hFFFF);
      add(top, REG_REFRESH_INTERVAL, "REFRESH_INTERVAL", ACCESS_RW, 32'd1000, 32'hFFFF);
      add(top, REG_REFRESH_LENGTH, "REFRESH_LENGTH", ACCESS_RW, 32'd1400, 32'hFFFF);
      add(top, REG_SKEW, "SKEW", ACCESS_RO, 32'h0, 32'h7F);
      add(top, REG_CHECKS, "CHECKS", ACCESS_RO, 32'h0, 32'hFFFF_FFFF);
      add(lane, LANE_STATUS, "LANE_STATUS", ACCESS_RO, 32'h0, 32'hFF03_07F3);
      add(lane, LANE_CONTROL, "LANE_CONTROL", ACCESS_RW, 32'h33, 32'h77);
      add(lane, LANE_COUNTS, "LANE_COUNTS", ACCESS_RO, 32'h0, 32'hFFFF_FFFF);
      add(lane, LANE_TX_COUNTS, "LANE_TX_COUNTS", ACCESS_RO, 32'h0, 32'hFFFF_FFFF);
      reset_core();
    endfunction

    // values of read-write registers after a core reset
    function void reset_core();
      shadow.delete();
      foreach (top[i]) begin
        if (top[i].access == ACCESS_RW) begin
          shadow[top[i].address] = top[i].reset_value;
        end
      end
      for (int n = 0; n < LANES; n++) begin
        foreach (lane[i]) begin
          if (lane[i].access == ACCESS_RW) begin
            shadow[lane_register(n, lane[i].address)] = lane[i].reset_value;
          end
        end
      end
    endfunction

    function bit writable(bit [11:0] address);
      return shadow.exists(address);
    endfunction

    function bit [31:0] mask_of(bit [11:0] address);
      if (address < 12'h100) begin
        foreach (top[i]) begin
          if (top[i].address == address) begin
            return top[i].field_mask;
          end
        end
        return '0;
      end
      foreach (lane[i]) begin
        if (lane[i].address == address[7:0]) begin
          return lane[i].field_mask;
        end
      end
      return '0;
    endfunction

    function void write(bit [11:0] address, bit [31:0] data);
      if (writable(address)) begin
        shadow[address] = data & mask_of(address);
      end
    endfunction

    // expected value of a read-write or constant register, or 0 for an unmapped lane offset
    function bit predict(bit [11:0] address, output bit [31:0] value);
      if (address == REG_ID) begin
        value = ID_VALUE;
        return 1'b1;
      end
      if (writable(address)) begin
        value = shadow[address];
        return 1'b1;
      end
      if (address >= 12'h100 && address < 12'h900 && address[7:0] > LANE_TX_COUNTS) begin
        value = '0;
        return 1'b1;
      end
      return 1'b0;
    endfunction
  endclass

  // status fields
  function automatic rx_state_t status_rx_state(bit [31:0] status);
    return rx_state_t'(int'(status[2:0]));
  endfunction

  function automatic tx_state_t status_tx_state(bit [31:0] status);
    return tx_state_t'(int'(status[5:4]));
  endfunction

  function automatic bit [7:0] status_locked(bit [31:0] status);
    return status[15:8];
  endfunction

  function automatic bit [7:0] status_detecting(bit [31:0] status);
    return status[23:16];
  endfunction

  function automatic int lane_status_offset(bit [31:0] value);
    return int'(value[10:4]);
  endfunction

endpackage
