`timescale 1ns/1ps

module psi_mbist_timed_tb;

  string chip_sdf;
  string core_sdf;

  // delays of both levels
  initial begin
    if (!$value$plusargs("chip_sdf=%s", chip_sdf) || !$value$plusargs("core_sdf=%s", core_sdf)) begin
      $display("BENCH FAIL the timed run needs +chip_sdf and +core_sdf");
      $finish;
    end
    $sdf_annotate(chip_sdf, psi_chip_tb.dut);
    $sdf_annotate(core_sdf, psi_chip_tb.dut.u_core);
  end

  // progress, for runs that are stopped by their time limit
  initial forever begin
    #50000.0;
    $display("timed bench: %0.0f us", $realtime / 1000.0);
  end

endmodule
