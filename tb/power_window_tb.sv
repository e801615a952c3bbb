`timescale 1ns / 1ps

module power_window_tb;

  hxe_top_tb bench ();

  // WINDOW DUMP
  // The window comes from the workload's own FIGURE lines of an earlier run, so the bench stays as it is.
  // The marker toggles at both ends, so that the dump's first and last times are the window's.
  real   from_ns;
  real   to_ns;
  string dump_file;
  logic  marker;

  initial begin
    marker = 1'b0;
    if ($value$plusargs("window_from_ns=%f", from_ns) && $value$plusargs("window_to_ns=%f", to_ns)) begin
      if (!$value$plusargs("dump=%s", dump_file))
        dump_file = "window.vcd";
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(1, power_window_tb);
      $dumpvars(0, bench.dut);
      marker = 1'b1;
      #(to_ns - from_ns);
      marker = 1'b0;
      $dumpflush;
      $display("WINDOW %0.3f %0.3f dumped to %s", from_ns, to_ns, dump_file);
      $finish;
    end
  end

endmodule
