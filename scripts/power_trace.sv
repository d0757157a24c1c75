module power_trace;
  isonoe_pcs_tb bench ();

  real from_ns;
  real to_ns;
  string file;

  // activity of the design alone, over the window that the bench printed for the same test
  initial begin
    if ($value$plusargs("trace_from_ns=%f", from_ns) && $value$plusargs("trace_to_ns=%f", to_ns)
        && $value$plusargs("trace_file=%s", file)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $finish;
    end
  end

  // the bench may end the run itself at the close of its window
  final begin
    if (file != "") begin
      $display("TRACE %s from %0.1f to %0.1f ns", file, from_ns, $realtime);
    end
  end
endmodule
