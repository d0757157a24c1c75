module scan_shift_check #(
  parameter int CHAINS = 12
) (
  output logic clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CYCLES = 4096;
  localparam int WINDOW = 256;

  int expected [CHAINS];
  string domain [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  bit seen [CHAINS][MAX_CYCLES];

  initial begin
    string file_name;
    int file;
    int chain;
    int length;
    string name;
    int longest;
    int cycles;
    int failures;

    clock = 1'b0;
    scan_in = '0;
    for (int c = 0; c < CHAINS; c++) begin
      expected[c] = -1;
    end

    // chain lengths from the reports
    if (!$value$plusargs("lengths=%s", file_name)) begin
      $display("SCAN SHIFT FAIL: no +lengths= file");
      $finish;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot read %0s", file_name);
      $finish;
    end
    while ($fscanf(file, "%d %s %d", chain, name, length) == 3) begin
      if (chain < 0 || chain >= CHAINS) begin
        $display("SCAN SHIFT FAIL: %0s names chain %0d, the package sets %0d chains", file_name, chain, CHAINS);
        $finish;
      end
      expected[chain] = length;
      domain[chain] = name;
    end
    $fclose(file);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (expected[c] < 1) begin
        $display("SCAN SHIFT FAIL: chain %0d has no length in %0s", c, file_name);
        $finish;
      end
      if (expected[c] > longest) begin
        longest = expected[c];
      end
    end
    cycles = longest + 64 + WINDOW;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: chains of %0d flops exceed the %0d cycles kept", longest, MAX_CYCLES);
      $finish;
    end

    // shift: scan_in changes while the clock is low, scan_out is sampled just before the edge
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        sent[c][t] = 1'($urandom);
        scan_in[c] = sent[c][t];
      end
      #4;
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][t] = scan_out[c];
      end
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end

    // A chain passes when scan_out repeats scan_in after exactly its flop count, inverted when
    // that count is odd, because every scan flop has only an inverting output.
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int found;
      int found_parity;
      found = -1;
      found_parity = 0;
      for (int delay = 1; delay <= longest + 64 && found < 0; delay++) begin
        for (int parity = 0; parity < 2 && found < 0; parity++) begin
          bit match;
          match = 1'b1;
          for (int t = 0; t + delay < cycles && match; t++) begin
            if (seen[c][t + delay] != (sent[c][t] ^ 1'(parity))) begin
              match = 1'b0;
            end
          end
          if (match) begin
            found = delay;
            found_parity = parity;
          end
        end
      end
      if (found == expected[c] && found_parity == expected[c] % 2) begin
        $display("chain %0d (%0s, %0d flops): shifts through %0d flops, %0s, PASS", c, domain[c],
                 expected[c], found, found_parity ? "inverted" : "true");
      end else if (found < 0) begin
        $display("chain %0d (%0s, %0d flops): broken, scan_out never repeats scan_in, FAIL", c,
                 domain[c], expected[c]);
        failures++;
      end else begin
        $display("chain %0d (%0s, %0d flops): shifts through %0d flops, %0s, FAIL", c, domain[c],
                 expected[c], found, found_parity ? "inverted" : "true");
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
