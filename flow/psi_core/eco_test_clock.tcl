# test clock of the result domain
# In test mode the result clock multiplexers pass core_clk on their A1 inputs. The tree builder sees
# those pins as sinks of core_clk and balances them with a chain of delay buffers as if they were
# flip-flops, so the result domain's flip-flops, one multiplexer and a tree further on, came 1.79 ns
# behind the mean of core_clk's flip-flops in shift (run r07). The chain goes but for its first
# PSI_TEST_CLOCK_KEEP buffers, which keep the result domain a little behind the median flip-flop: with
# the whole chain gone, two paths from the result domain into core_clk's flip-flops missed hold by 6 ps
# in shift at the fast corner. Functional mode does not use these inputs.
set keep $::env(PSI_TEST_CLOCK_KEEP)
set block [ord::get_db_block]

proc clock_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# the chain above the multiplexers' test inputs
set mux [$block findInst u_tx.u_res_clk_mux.u_cell]
if { $mux == "NULL" } {
  utl::error FLW 311 "no result clock multiplexer u_tx.u_res_clk_mux.u_cell"
}
set test_net [[$mux findITerm A1] getNet]
set removed {}
set driver [clock_driver $test_net]
while { $driver != "" && [string match "delaybuf_*" [$driver getName]] } {
  set loads [llength [[[$driver findITerm X] getNet] getITerms]]
  if { [llength $removed] && $loads != 2 } {
    utl::error FLW 312 "[$driver getName] drives more than the chain"
  }
  lappend removed $driver
  set driver [clock_driver [[$driver findITerm A] getNet]]
}
report_worst_slack -max -digits 3
puts [format "test clock: A1 at %.3f ns behind %d delay buffers, %.3f ns above them" \
  [get_property [get_pins [$mux getName]/A1] arrival_max_rise] [llength $removed] \
  [get_property [get_pins [[lindex $removed end] getName]/A] arrival_max_rise]]

set removed [lrange $removed 0 end-$keep]
if { [llength $removed] } {
  global_route -start_incremental -allow_congestion
  set cut [[[lindex $removed end] findITerm A] getNet]
  set loads {}
  foreach iterm [$test_net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads $iterm
    }
  }
  foreach buffer $removed {
    set output [[$buffer findITerm X] getNet]
    foreach iterm [$buffer getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  foreach iterm $loads {
    $iterm connect $cut
  }
  set wire [$cut getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  puts [format "test clock: %d delay buffers removed, A1 on %s" [llength $removed] [$cut getName]]
  global_route -end_incremental -allow_congestion
  detailed_route {*}$::all_args

  for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
    repair_antennas
    detailed_route {*}$::all_args
  }
}
