// Dumps the design's activity from +dump_from_ns on, beside the unchanged testbench.
module power_dump;
  string file;
  real from_ns;

  // The dump runs to the end of the simulation, because $dumpoff is
  // ignored by the simulator, and is cut at the window's end afterwards.
  initial begin
    if ($value$plusargs("dump_file=%s", file)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns))
        $fatal(1, "power_dump: +dump_file without +dump_from_ns");
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, rdv_tb.dut);
    end
  end
endmodule
