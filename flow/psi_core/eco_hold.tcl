# hold repair on the routed partition
# Hold at the memories' write inputs moved by up to 0.8 ns between the clock tree's estimate and the
# routed extraction (run r05), and the memories ask for 0.875 ns of hold time at the slow corner, so
# the last hold repair runs here on extracted parasitics and only its own nets are routed again.
# extraction drops the router's minimum-area patches from the database that it runs on, so it runs
# on a copy in another session and only its parasitics come back
set copy $::env(RESULTS_DIR)/5_2_route_eco_in.odb
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_db $copy
exec env PSI_ECO_ODB=$copy PSI_ECO_SPEF=$spef $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
  $::env(PSI_FLOW)/eco_extract.tcl >@ stdout 2>@ stderr
file delete $copy
read_spef $spef
report_worst_slack -min -digits 3

# delay cells in front of each endpoint that misses hold, enough for the fast corner, where a cell is
# quickest, and only where setup can pay for them at the slow corner
set margin $::env(PSI_ECO_HOLD_MARGIN)
set fast_delay 0.3
set slow_delay 1.0
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# the routed wires fill some global-routing cells beyond their estimate, so the patch may route through congestion
source $::env(FASTROUTE_TCL)
global_route -start_incremental -allow_congestion

# capacitance and slew on extracted parasitics, which read up to 20% above the estimates
# This extraction is the kit's nominal RC, and sign-off reads the slow corner at 1.12 times its
# capacitance: in run r10 the memory capture flip-flop u_quality.pm1_q[34] drove 311 fF there against
# the limit of 300 fF, and about 278 fF here. Capacitance is therefore repaired to PSI_ECO_CAP_MARGIN
# percent below the limit.
# Slew reads the same way: r11's sign-off found 0.605 ns at u_hl2's A_MEN against the macro's 0.595 ns.
repair_design -cap_margin $::env(PSI_ECO_CAP_MARGIN) -slew_margin $::env(PSI_ECO_CAP_MARGIN)

# The buffers that repair_design adds drive nets that have no extracted parasitics in this session, so
# it sizes them as if their wires were short: in trial e3 (r11's routed partition with this ECO) a
# 1-drive fanout buffer that it added behind u_quality.pm1_q[4] drove 246 fF at a 1.55 ns slew, and
# that path missed setup by 0.134 ns at sign-off while this session saw it above the setup margin.
# Each 1- or 2-drive buffer that it added becomes a 4-drive one.
set design_upsized 0
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] && [lsearch {sg13g2_buf_1 sg13g2_buf_2} [[$inst getMaster] getName]] >= 0 } {
    replace_cell [get_cells [$inst getName]] sg13g2_buf_4
    incr design_upsized
  }
}
puts "design repair: $design_upsized of its new buffers made 4-drive"

# hold delay cells that setup cannot afford
# The clock tree stage's hold repair, on estimated parasitics and with the test clock paths of the
# flow's constraints, put delay cells on paths that the routed extraction shows with hold to spare: in
# run r11 two cells of 0.74 ns each sat behind u_tx.ready_sample on the path that missed setup by
# 0.314 ns at sign-off, with at least 0.72 ns of hold slack through them at the fast corner. A delay
# cell on a path below PSI_ECO_SETUP_MARGIN becomes a plain buffer where the hold slack through it, the
# worst of both corners, stays above PSI_ECO_HOLD_MARGIN after its own fastest delay and 0.1 ns more is
# taken off; its nets are routed again. One cell at a time, worst setup first, so each decision sees
# the timing after the last.
set removed_cells 0
set candidates {}
foreach inst [get_cells -hierarchical *] {
  if { [string match sg13g2_dlygate* [get_property $inst ref_name]] } {
    set setup [get_property [get_pins [get_full_name $inst]/X] slack_max]
    if { $setup != "INF" && $setup < $::env(PSI_ECO_SETUP_MARGIN) } {
      lappend candidates [list [get_full_name $inst] $setup 0]
    }
  }
}

# delay cells between a divider and the buffer that carries its generated clock
# Such a cell delays every launch of the divided clock's registers, and its own setup slack does not
# show it, since the cell is on the clock path. In run r18 the clock tree stage's hold repair put
# hold9930 (0.62 ns) on u_tx.divider's output, and sign-off found the path from u_tx.ready_sample to
# the serialiser 0.172 ns short at the slow corner. The chain is walked back from each generated
# clock's source pin through buffers to its register, and each delay cell on it is taken first.
foreach clock [all_clocks] {
  if { ![get_property $clock is_generated] } {
    continue
  }
  foreach source [get_property $clock sources] {
    if { [get_property $source is_port] } {
      continue
    }
    set inst [[lindex [sta::sta_to_db_pin $source] 0] getInst]
    while { 1 } {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
          lappend inputs $iterm
        }
      }
      if { [llength $inputs] != 1 } {
        break
      }
      set driver NULL
      foreach iterm [[[lindex $inputs 0] getNet] getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        }
      }
      if { $driver == "NULL" } {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if { [string match sg13g2_dlygate* $master] } {
        puts "delay cell [$inst getName] on the source path of clock [get_name $clock]"
        lappend candidates [list [$inst getName] -1000.0 1]
      } elseif { ![string match sg13g2_buf_* $master] } {
        break
      }
    }
  }
}

foreach candidate [lsort -real -index 1 $candidates] {
  lassign $candidate name ranking clock_source
  set output_pin [get_pins $name/X]
  set input_pin [get_pins $name/A]
  set setup [get_property $output_pin slack_max]
  if { [get_property [get_cells $name] ref_name] == "sg13g2_buf_1" } {
    continue
  }
  if { !$clock_source && ($setup == "INF" || $setup >= $::env(PSI_ECO_SETUP_MARGIN)) } {
    continue
  }
  # hold through the cell, over paths captured by a clock that is not generated: this two-corner
  # session takes a generated clock's source latency at the slow corner's delays on both corners, so it
  # reads hold at the result clock's registers up to 2 ns worse than sign-off does (r11: -0.84 ns here
  # against +1.59 ns at sign-off's fast corner, through the same cell); those endpoints are left to
  # the setup and hold of sign-off and of the flat timing
  set hold INF
  foreach path_end [find_timing_paths -path_delay min -through $output_pin -group_path_count 200 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set capture [get_property $path_end endpoint_clock]
    if { $capture != "" && $capture != "NULL" && [get_property $capture is_generated] } {
      continue
    }
    set slack [get_property $path_end slack]
    if { $hold == "INF" || $slack < $hold } {
      set hold $slack
    }
  }
  if { $hold == "INF" && !$clock_source } {
    continue
  }
  set cost 0
  foreach edge {rise fall} {
    set delay [expr { [get_property $output_pin arrival_min_$edge] - [get_property $input_pin arrival_min_$edge] }]
    set cost [expr { max($cost, $delay) }]
  }
  # On a clock's source path the cell costs every launch of that clock, so it goes without the extra
  # 0.1 ns as long as its data paths keep the hold margin. The buffer's own delay is not counted.
  set allowance [expr { $clock_source ? 0.0 : 0.1 }]
  if { $hold != "INF" && $hold - $cost - $allowance < $::env(PSI_ECO_HOLD_MARGIN) } {
    puts [format "delay cell %s kept: hold %.3f ns through it, its fastest delay %.3f ns" $name $hold $cost]
    continue
  }
  # The cell becomes a buffer of the same pins rather than leaving the netlist: the flow's detailed-route
  # step has asked the global router whether the design has routes, and a net destroyed after that
  # leaves the router a dangling net, which crashed the session (signal 11) after this repair.
  replace_cell [get_cells $name] sg13g2_buf_1
  puts "hold cell $name made a buffer: setup $setup ns, hold $hold ns, its fastest delay [format %.3f $cost] ns"
  incr removed_cells
}
puts "hold cells made buffers for setup: $removed_cells"

# setup of register paths near zero
# A hold delay cell shared with a functional path can leave that path short of setup at the slow
# corner: run r09's sign-off found ready_sample to the serialiser at -0.135 ns behind one delay cell and
# four single-drive fanout buffers, where this session read +0.141 ns with nominal parasitics and no
# derates. Every 1- and 2-drive buffer on a register path below PSI_ECO_SETUP_MARGIN becomes a 4-drive
# one in place, and is placed and routed again with the hold repair's cells. Output ports are left out,
# since this session mixes the corners' latencies of the divided result clock.
# Run r11's sign-off found the same endpoint at -0.314 ns through a branch of the fanout tree that this
# session did not rank first (-0.145 ns here), so up to 20 paths of each endpoint are taken, and the
# margin covers the difference between this session and sign-off's slow corner.
set setup_margin $::env(PSI_ECO_SETUP_MARGIN)
set upsized 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 20 -unique_paths_to_endpoint -slack_max $setup_margin] {
  set endpoint [get_property $path_end endpoint]
  if { [get_property $endpoint is_port] } {
    continue
  }
  puts [format "setup %.3f ns at %s" [get_property $path_end slack] [get_full_name $endpoint]]
  foreach point [get_property $path_end points] {
    set inst [[get_property $point pin] instance]
    if { $inst == "NULL" || $inst == "" } {
      continue
    }
    if { [lsearch {sg13g2_buf_1 sg13g2_buf_2} [get_property $inst ref_name]] >= 0 } {
      replace_cell $inst sg13g2_buf_4
      puts "setup repair: [get_full_name $inst] made 4-drive"
      incr upsized
    }
  }
}
puts "setup repair: $upsized buffers made 4-drive"

set endpoints [get_pins -hierarchical {*/A_DIN* */A_ADDR* */A_BM* */A_MEN */A_WEN */A_REN */D */SCD */SCE}]
set repaired 0
set skipped 0
foreach pin $endpoints {
  set hold [get_property $pin slack_min]
  if { $hold == "INF" || $hold >= $margin } {
    continue
  }
  set cells [expr { int(ceil(($margin - $hold) / $fast_delay)) }]
  set setup [get_property $pin slack_max]
  if { $setup != "INF" && $setup < $cells * $slow_delay + 0.3 } {
    puts [format "hold %.3f ns at %s left, setup %.3f ns cannot pay for %d cells" $hold [get_full_name $pin] $setup $cells]
    incr skipped
    continue
  }

  # the routed net is taken apart first, since insert_buffer bends the wires of a routed net
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  set tag [regsub -all {[^A-Za-z0-9]} [get_full_name $pin] _]
  lassign [$iterm getAvgXY] found x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for { set cell 0 } { $cell < $cells } { incr cell } {
    set wire [[$iterm getNet] getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd3_1 -location $location \
      -buffer_name eco_hold_${cell}_$tag -net_name eco_hold_net_${cell}_$tag
  }
  incr repaired
}
puts "hold repair: $repaired endpoints, $skipped left for lack of setup slack"

# a delay cell in front of a memory input, or a buffer behind a memory output, leaves a diode on the
# other side of it: each diode goes back onto its pin's net, and a new gate that a memory drives gets
# its own (macro_diodes.tcl)
source $::env(PSI_FLOW)/macro_diodes.tcl
set diode_nets [psi_macro_diodes]

# new cells are placed around the routed ones, which stay where they are
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] == [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  } elseif { ![[$inst getMaster] isFiller] } {
    lappend added $inst
  }
}
if { [llength $added] } {
  detailed_placement
}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
global_connect
puts "repair added or resized [llength $added] cells"

# the nets of the new cells and of the diodes that changed net are routed again
foreach net $diode_nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
if { [llength $added] } {
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0 } {
        set wire [$net getWire]
        if { $wire != "NULL" } {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
}
global_route -end_incremental -allow_congestion
if { [llength $added] || $removed_cells || [llength $diode_nets] } {
  detailed_route {*}$::all_args

  # rerouted nets can break the antenna rules again
  for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
    repair_antennas
    detailed_route {*}$::all_args
  }
}
