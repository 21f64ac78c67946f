// Workload testbench with a waveform of one time window
`timescale 1ns / 1ps

module rast_power_tb;

  rast_tb tb ();

  // The waveform starts at +dump_start_ns and the run stops at +dump_end_ns,
  // so the file covers exactly the window. Without the three plusargs the
  // testbench runs to its own end.
  string dump_file;
  real   dump_start_ns;
  real   dump_end_ns;

  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)
        && $value$plusargs("dump_start_ns=%f", dump_start_ns)
        && $value$plusargs("dump_end_ns=%f", dump_end_ns)) begin
      if (dump_end_ns <= dump_start_ns) begin
        $display("DUMP FAIL: window %0.3f to %0.3f ns is empty", dump_start_ns, dump_end_ns);
        $fatal(1, "empty dump window");
      end
      #(dump_start_ns);
      $dumpfile(dump_file);
      $dumpvars(0, tb.dut);
      #(dump_end_ns - dump_start_ns);
      $dumpflush;
      $display("DUMP %s %0.3f %0.3f", dump_file, dump_start_ns, $realtime);
      $finish;
    end
  end

endmodule
