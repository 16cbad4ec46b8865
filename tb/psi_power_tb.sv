`timescale 1ns/1ps

module psi_power_tb;

  psi_chip_tb bench ();

  string dump_file;
  real   dump_from;
  real   dump_to;

  // The run ends with its window, so each window needs a run of its own.
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)
        && $value$plusargs("dump_from_ns=%f", dump_from)
        && $value$plusargs("dump_to_ns=%f", dump_to)) begin
      #(dump_from);
      $dumpfile(dump_file);
      $dumpvars(2, bench.dut.u_core);
      #(dump_to - dump_from);
      $dumpflush;
      $display("activity from %0.1f to %0.1f ns in %s", dump_from, dump_to, dump_file);
      $finish;
    end
  end

endmodule
