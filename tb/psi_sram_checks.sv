`timescale 1ns/1ps

// Setup and hold of one SRAM macro's inputs, for the timed memory test in Icarus, which ignores the
// models' $setuphold checks and the SDF's TIMINGCHECK entries. The limits come from the SDF of the
// run's corner (flow/sdf/sram_limits.py): for each macro type and input group the largest setup and
// the largest hold over its bits, edges and instances. A change of an input inside the window from
// (edge - setup) to (edge + hold) of a clock edge at which the check's condition holds is a violation,
// as for $setuphold with signed limits. The condition is taken at the clock edge.
module psi_sram_checks #(
  parameter string TYPE = "",
  parameter int    WIDTH = 32
) (
  input logic             clk,
  input logic             men,
  input logic             wen,
  input logic             ren,
  input logic [8:0]       addr,
  input logic [WIDTH-1:0] din,
  input logic [WIDTH-1:0] bm,
  input logic             bist_clk,
  input logic             bist_men,
  input logic             bist_wen,
  input logic             bist_ren,
  input logic [8:0]       bist_addr,
  input logic [WIDTH-1:0] bist_din,
  input logic [WIDTH-1:0] bist_bm
);

  localparam int GROUPS = 12;
  localparam int MOST_VIOLATIONS = 20;
  string group_name [GROUPS] = '{"MEN", "WEN", "REN", "ADDR", "BM", "DIN",
                                 "BIST_MEN", "BIST_WEN", "BIST_REN", "BIST_ADDR", "BIST_BM", "BIST_DIN"};
  real   setup_ns [GROUPS];
  real   hold_ns [GROUPS];
  bit    known [GROUPS];
  real   last_change [GROUPS];
  real   last_edge [2];
  bit    condition_at_edge [GROUPS];
  int    violations;
  string where;

  initial begin
    string file_name;
    string line;
    string type_name;
    string group;
    real   setup;
    real   hold;
    int    file;
    for (int g = 0; g < GROUPS; g++) begin
      known[g] = 1'b0;
      last_change[g] = -1.0e9;
      condition_at_edge[g] = 1'b0;
    end
    last_edge[0] = -1.0e9;
    last_edge[1] = -1.0e9;
    violations = 0;
    where = $sformatf("%m");
    if (!$value$plusargs("sram_timing=%s", file_name)) begin
      $display("BENCH FAIL SRAM timing checks at %m have no +sram_timing file");
      $finish;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("BENCH FAIL SRAM timing checks at %m cannot read %s", file_name);
      $finish;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s %s %f %f", type_name, group, setup, hold) == 4 && type_name == TYPE)
        for (int g = 0; g < GROUPS; g++)
          if (group_name[g] == group) begin
            setup_ns[g] = setup;
            hold_ns[g] = hold;
            known[g] = 1'b1;
          end
    end
    $fclose(file);
    for (int g = 0; g < GROUPS; g++)
      if (!known[g]) begin
        $display("BENCH FAIL SRAM timing checks at %m: %s has no limits for %s", file_name, group_name[g]);
        $finish;
      end
  end

  function automatic bit inside_window(input real change, input real edge_time, input int g);
    return change > edge_time - setup_ns[g] && change < edge_time + hold_ns[g];
  endfunction

  task automatic violation(input int g, input real change, input real edge_time);
    violations++;
    $display("timing violation: %s of %s changes %0.3f ns from the clock edge at %0.3f ns (setup %0.3f, hold %0.3f)",
             group_name[g], where, change - edge_time, edge_time, setup_ns[g], hold_ns[g]);
    if (violations >= MOST_VIOLATIONS) begin
      $display("BENCH FAIL %0d SRAM timing violations at %s", violations, where);
      $finish;
    end
  endtask

  // an input change against the edge before it
  task automatic changed(input int g);
    real now;
    int  port;
    now = $realtime;
    port = g < 6 ? 0 : 1;
    if (condition_at_edge[g] && inside_window(now, last_edge[port], g))
      violation(g, now, last_edge[port]);
    last_change[g] = now;
  endtask

  // a clock edge against the changes before it
  task automatic clocked(input int port, input bit men_now, input bit wen_now, input bit ren_now);
    real now;
    bit  condition [6];
    now = $realtime;
    last_edge[port] = now;
    condition[0] = 1'b1;
    condition[1] = men_now;
    condition[2] = men_now;
    condition[3] = men_now && (wen_now || ren_now);
    condition[4] = men_now && (wen_now || ren_now);
    condition[5] = men_now && wen_now;
    for (int index = 0; index < 6; index++) begin
      int g;
      g = port * 6 + index;
      condition_at_edge[g] = condition[index];
      if (condition[index] && inside_window(last_change[g], now, g))
        violation(g, last_change[g], now);
    end
  endtask

  always @(posedge clk) clocked(0, men === 1'b1, wen === 1'b1, ren === 1'b1);
  always @(posedge bist_clk) clocked(1, bist_men === 1'b1, bist_wen === 1'b1, bist_ren === 1'b1);
  always @(men) changed(0);
  always @(wen) changed(1);
  always @(ren) changed(2);
  always @(addr) changed(3);
  always @(bm) changed(4);
  always @(din) changed(5);
  always @(bist_men) changed(6);
  always @(bist_wen) changed(7);
  always @(bist_ren) changed(8);
  always @(bist_addr) changed(9);
  always @(bist_bm) changed(10);
  always @(bist_din) changed(11);

endmodule
