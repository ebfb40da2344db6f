// Activity of the port group in one window of the workload run
`timescale 1ns/1ps

module check_power_dump;

  real from_ns;
  real to_ns;
  string file;

  initial begin
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns) ||
        !$value$plusargs("dump_file=%s", file))
      $fatal(1, "power: +dump_from_ns, +dump_to_ns and +dump_file are needed");
    #(from_ns);
    $dumpfile(file);
    $dumpvars(0, tpg_tb.dut);
    #(to_ns - from_ns);
    $dumpflush;
    $display("power: activity from %0.1f to %0.1f ns written to %s", from_ns, to_ns, file);
    $finish;
  end

endmodule
