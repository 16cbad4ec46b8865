package require json

set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# inputs
# an empty PSI_CHECK_SPEF takes the wires from the placement, for a stage before routing
set root [file normalize [file dirname [info script]]/..]
set variant [setting PSI_CORE_VARIANT base]
set odb [setting PSI_CHECK_ODB $root/build/psi_core/results/ihp-sg13g2/psi_core/$variant/6_final.odb]
set spef [setting PSI_CHECK_SPEF [file rootname $odb].spef]
set synth_odb [setting PSI_CHECK_SYNTH_ODB [file dirname $odb]/1_synth.odb]
set sdc [setting PSI_CHECK_SDC $root/flow/psi_core/constraints/psi_core_func.sdc]
set windows [setting PSI_GATES_WINDOWS $root/build/idle_power/$variant]
set scope [setting PSI_GATES_SCOPE psi_power_tb/bench/dut/u_core]
set table_file [setting PSI_GATES_TABLE $root/build/clock_gates/$variant/clock_gates.txt]
set inputs [list $odb $synth_odb $sdc $windows/idle.vcd $windows/load.vcd]
if {$spef != ""} {
  lappend inputs $spef
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 1
  }
}

# units with a gate near the root (Cobh-PSI plan, Clock gating), and how many branching levels may sit above one
# The tree builder spreads core_clk to its 22 gates and multiplexers over three levels and a leaf, so four
# branching levels are the root's own tree; the delay buffers that it adds for balance are counted apart.
set gate_cell sg13g2_slgcp_1
set root_units {phase quality unwrap tilt filter peak mbist}
set most_levels [setting PSI_GATES_MOST_LEVELS 4]

# typical corner, as sign-off judges power
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $sram/${macro}_typ_1p20V_25C.lib
}

read_db $odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
if {$spef != ""} {
  read_spef $spef
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# the synthesized netlist says which gate the RTL puts in front of every clock pin
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_odb
set synth_block [[$synth_db getChip] getBlock]

# how a clock passes an input pin
# test_mode = 0 selects A0 at every clock multiplexer, so A1 is only the test path
proc pin_role {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {$name == $::gate_cell} {
    if {$pin == "CLK"} {
      return gate
    }
    return other
  }
  if {[regexp {^sg13g2_(buf|dlygate|dlyb|inv)_} $name]} {
    return pass
  }
  # the antenna repair's diodes on long clock nets load them and pass nothing on (run r11)
  if {$name == "sg13g2_antennanp"} {
    return diode
  }
  if {[regexp {^sg13g2_mux2_} $name] && $pin == "A0"} {
    return pass
  }
  if {[[$iterm getMTerm] getSigType] == "CLOCK"} {
    if {[$master isBlock]} {
      return macro
    }
    return flop
  }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# the tree builder's delay buffers, those that the flow moves behind a gate, and hold delay cells
proc is_delay {inst} {
  return [regexp {^(delaybuf_|gatedelay_)|^sg13g2_dly} "[$inst getName] [[$inst getMaster] getName]"]
}

set ::clock_diodes 0

# every pin a clock reaches from its roots, with the gates passed on the way
# A sink records its root, the cells between the root and it, the delay buffers among them, the gates
# passed and the cell that drives its net. A cell records the gate nearest above it, empty when free-running.
proc trace_clocks {block roots} {
  set sinks [dict create]
  set cells [dict create]
  set others [dict create]
  set seen [dict create]
  set twice {}
  set pending {}
  foreach {name net} $roots {
    lappend pending [list $net $name 0 0 {} $name]
  }
  for {set index 0} {$index < [llength $pending]} {incr index} {
    lassign [lindex $pending $index] net root level delays gates driver
    set owner [lindex $gates end]
    if {[dict exists $seen [$net getName]]} {
      lappend twice [$net getName] $driver
      continue
    }
    dict set seen [$net getName] $driver
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "OUTPUT"} {
        dict set others "port [$bterm getName]" $owner
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set role [pin_role $iterm]
      switch $role {
        pass {
          set below [expr {$delays + [is_delay $inst]}]
          dict set cells [$inst getName] [dict create owner $owner root $root level [expr {$level + 1}] delay [is_delay $inst]]
          set output [output_net $inst]
          if {$output != "NULL"} {
            lappend pending [list $output $root [expr {$level + 1}] $below $gates [$inst getName]]
          }
        }
        gate - flop - macro {
          dict set sinks $pin [dict create kind $role root $root level $level delays $delays gates $gates driver $driver]
          if {$role == "gate"} {
            set output [output_net $inst]
            if {$output != "NULL"} {
              lappend pending [list $output $root [expr {$level + 1}] $delays [concat $gates [list [$inst getName]]] [$inst getName]]
            }
          }
        }
        diode {
          incr ::clock_diodes
        }
        default {
          dict set others $pin $owner
        }
      }
    }
  }
  return [dict create sinks $sinks cells $cells others $others twice $twice]
}

# clock roots: input ports and internal pins on which the constraints define a clock
proc clock_roots {block} {
  set roots {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      set bterm [$block findBTerm $name]
      if {$bterm != "NULL"} {
        if {[$bterm getIoType] == "INPUT"} {
          lappend roots $name [$bterm getNet]
        }
        continue
      }
      set separator [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$separator - 1}]]]
      if {$inst == "NULL"} {
        fail "clock [get_name $clock] is defined on $name, which is not in [$block getName]"
        continue
      }
      lappend roots $name [[$inst findITerm [string range $name [expr {$separator + 1}] end]] getNet]
    }
  }
  return $roots
}

set built [trace_clocks $block [clock_roots $block]]
set reference [trace_clocks $synth_block [clock_roots $synth_block]]
set sinks [dict get $built sinks]
set cells [dict get $built cells]
set others [dict get $built others]
set expected [dict create]
dict for {pin sink} [dict get $reference sinks] {
  dict set expected $pin [lindex [dict get $sink gates] end]
}
odb::dbDatabase_destroy $synth_db
foreach {net driver} [dict get $built twice] {
  fail "clock net $net is reached a second time, from $driver"
}

# every clock pin on a tree
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] == "CLOCK"} {
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![dict exists $sinks $pin]} {
        fail "$pin is reached by no clock"
      }
    }
  }
}

# each sink behind the gate that the RTL gives it, and at most one
set shared [dict create]
set misplaced 0
dict for {pin sink} $sinks {
  set passed [dict get $sink gates]
  set gate [lindex $passed end]
  if {[llength $passed] > 1} {
    fail "$pin is behind [llength $passed] gates: [join $passed {, }]"
  }
  if {![dict exists $expected $pin]} {
    fail "$pin is not a clock pin of the synthesized netlist"
    continue
  }
  set want [dict get $expected $pin]
  if {$gate == $want} {
    continue
  }
  incr misplaced
  if {$gate == ""} {
    fail "$pin is behind $want in the RTL, but its clock reaches [dict get $sink root] without it"
  } elseif {$want == ""} {
    fail "$pin is free-running in the RTL, but its clock comes through $gate"
  } else {
    fail "$pin is behind $want in the RTL, but its clock comes through $gate"
  }
  set driver [dict get $sink driver]
  if {[dict exists $cells $driver]} {
    dict set shared $driver 1
  }
}
dict for {pin gate} $expected {
  if {![dict exists $sinks $pin] && [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]] == "NULL"} {
    fail "$pin of the synthesized netlist is missing"
  }
}
foreach {net driver} [dict get $built twice] {
  if {[dict exists $cells $driver]} {
    dict set shared $driver 1
  }
}
dict for {driver unused} $shared {
  fail "$driver is shared, it drives sinks of more than one gate or of a gate and the free-running tree"
}

# gated subtrees
set gates {}
dict for {pin sink} $sinks {
  if {[dict get $sink kind] == "gate"} {
    lappend gates [string range $pin 0 end-4]
  }
}
set gates [lsort $gates]
if {[llength $gates] == 0} {
  fail "no $gate_cell in [$block getName]"
}
foreach unit $root_units {
  if {[lsearch -exact $gates u_cg_$unit.u_cell] < 0} {
    fail "no root gate u_cg_$unit"
  }
}

# the free-running part has three rows, its delay buffers, the rest of its tree and its flip-flops
set owners [concat $gates [list ""]]
set rows [concat $gates {tree delays flops}]
foreach owner $owners {
  foreach field {flop macro gate other buffer delay} {
    set count($owner,$field) 0
  }
}
foreach row $rows {
  set members($row) {}
}
dict for {pin sink} $sinks {
  set owner [lindex [dict get $sink gates] end]
  set kind [dict get $sink kind]
  incr count($owner,$kind)
  if {$kind == "flop"} {
    set row [expr {$owner == "" ? "flops" : $owner}]
    lappend members($row) [string range $pin 0 [expr {[string last / $pin] - 1}]]
  }
}
dict for {name cell} $cells {
  set owner [dict get $cell owner]
  incr count($owner,buffer)
  incr count($owner,delay) [dict get $cell delay]
  set row $owner
  if {$owner == ""} {
    set row [expr {[dict get $cell delay] ? "delays" : "tree"}]
  }
  lappend members($row) $name
}
dict for {pin owner} $others {
  incr count($owner,other)
}
foreach gate $gates {
  lappend members($gate) $gate
  if {$count($gate,other) > 0} {
    fail "[string map {.u_cell {}} $gate] drives $count($gate,other) pins that are neither clock pins nor tree cells"
  }
}

# placement against the root and depth below it
proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set micron [$block getDbUnitsPerMicron]
set root_levels 0
foreach gate $gates {
  set sink [dict get $sinks $gate/CLK]
  set source [dict get $sink root]
  set bterm [$block findBTerm $source]
  if {$bterm != "NULL"} {
    set origin [center [$bterm getBBox]]
  } else {
    set origin [center [[$block findInst [string range $source 0 [expr {[string last / $source] - 1}]]] getBBox]]
  }
  set place [center [[$block findInst $gate] getBBox]]
  set distance($gate) [expr {(abs([lindex $place 0] - [lindex $origin 0]) + abs([lindex $place 1] - [lindex $origin 1])) / $micron}]
  set levels($gate) [dict get $sink level]
  set above($gate) [dict get $sink delays]
  if {[regexp {^u_cg_[^.]+\.u_cell$} $gate]} {
    set branching [expr {$levels($gate) - $above($gate)}]
    set root_levels [expr {max($root_levels, $branching)}]
    if {$branching > $most_levels} {
      fail [format "root gate %s is %d branching levels below %s, and %d delay buffers, at most %d levels allowed" \
        [string map {.u_cell {}} $gate] $branching $source $above($gate) $most_levels]
    }
  }
}

# the unit of a gate, or for a root gate the unit that most of its flip-flops sit in
proc gate_unit {gate members} {
  set path [string map {.u_cell {}} $gate]
  set parent [string range $path 0 [expr {[string last . $path] - 1}]]
  if {$parent != ""} {
    return $parent
  }
  set counts [dict create]
  foreach member $members {
    if {[string match u_*.* $member]} {
      dict incr counts [lindex [split $member .] 0]
    }
  }
  set best psi_core
  set most 0
  dict for {unit count} $counts {
    if {$count > $most} {
      set best $unit
      set most $count
    }
  }
  return $best
}

# power of each subtree in both windows
# A row takes the whole power of its gate, buffers and flip-flops. The memories stay out of the rows,
# as the idle target counts standard cells only.
# read_vcd compares each clock's period with the activity, and the generated clocks get theirs only here
report_clock_properties
set by_name [dict create]
foreach cell [get_cells *] {
  dict set by_name [[sta::sta_to_db_inst $cell] getName] $cell
}
foreach row $rows {
  set instances($row) {}
  foreach member $members($row) {
    lappend instances($row) [dict get $by_name $member]
  }
}
set macro_cells [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set all_pins [get_pins -hierarchical *]

# report_power keeps the escapes of bus brackets in instance names, which are not JSON
proc json_report {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  regsub -all {\\([][])} [sta::redirect_string_end] {\1} text
  return [json::json2dict $text]
}

foreach window {idle load} {
  foreach pin $all_pins {
    sta::unset_power_pin_activity $pin
  }
  foreach port [get_ports *] {
    sta::unset_power_pin_activity [sta::get_port_pin $port]
  }
  read_vcd -scope $scope $windows/$window.vcd

  # a file of another netlist leaves the gates' outputs without activity
  set annotated 0
  foreach gate $gates {
    set output [get_pins "[get_full_name [dict get $by_name $gate]]/GCLK"]
    if {[lindex [get_property $output activity] 2] == "vcd"} {
      incr annotated
    }
  }
  if {$annotated < [llength $gates]} {
    fail "$window window annotates the outputs of $annotated of [llength $gates] gates"
  }

  set design [json_report {report_power -digits 6 -format json}]
  set macro_watts 0.0
  foreach entry [json_report {report_power -instances $macro_cells -digits 6 -format json}] {
    set macro_watts [expr {$macro_watts + [dict get $entry total]}]
  }
  set total($window) [expr {1e6 * ([dict get $design Total total] - $macro_watts)}]
  set residual($window) $total($window)
  foreach row $rows {
    set power($row,$window) 0.0
    foreach entry [json_report {report_power -instances $instances($row) -digits 9 -format json}] {
      set power($row,$window) [expr {$power($row,$window) + 1e6 * [dict get $entry total]}]
    }
    set residual($window) [expr {$residual($window) - $power($row,$window)}]
  }
}

# table
set lines {}
set heading "%-26s %-12s %6s %6s %7s %5s %11s %6s %5s %9s %9s"
lappend lines [format $heading gate unit sinks macros buffers delay distance_um levels above idle_uW load_uW]
set gated_flops 0
set gated_idle 0.0
foreach gate $gates {
  lappend lines [format "%-26s %-12s %6d %6d %7d %5d %11.1f %6d %5d %9.2f %9.2f" \
    [string map {.u_cell {}} $gate] [gate_unit $gate $members($gate)] \
    [expr {$count($gate,flop) + $count($gate,macro) + $count($gate,gate)}] $count($gate,macro) \
    $count($gate,buffer) $count($gate,delay) $distance($gate) $levels($gate) $above($gate) \
    $power($gate,idle) $power($gate,load)]
  incr gated_flops $count($gate,flop)
  set gated_idle [expr {$gated_idle + $power($gate,idle)}]
}
lappend lines [format "%-26s %-12s %6s %6s %7d %5s %11s %6s %5s %9.2f %9.2f" \
  "free-running tree" - - - [expr {$count(,buffer) - $count(,delay)}] - - - - $power(tree,idle) $power(tree,load)]
lappend lines [format "%-26s %-12s %6s %6s %7s %5d %11s %6s %5s %9.2f %9.2f" \
  "free-running delay buffers" - - - - $count(,delay) - - - $power(delays,idle) $power(delays,load)]
lappend lines [format "%-26s %-12s %6d %6d %7s %5s %11s %6s %5s %9.2f %9.2f" \
  "free-running flip-flops" - [expr {$count(,flop) + $count(,macro)}] $count(,macro) - - - - - \
  $power(flops,idle) $power(flops,load)]
lappend lines [format "%-26s %-12s %6s %6s %7s %5s %11s %6s %5s %9.2f %9.2f" \
  "other cells" - - - - - - - - $residual(idle) $residual(load)]
lappend lines [format "%-26s %-12s %6s %6s %7s %5s %11s %6s %5s %9.2f %9.2f" \
  "standard cells" - - - - - - - - $total(idle) $total(load)]
file mkdir [file dirname $table_file]
set channel [open $table_file w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

# every tree cell and every other pin that a clock reaches, beside the table
set channel [open [file rootname $table_file]_tree.txt w]
dict for {name cell} $cells {
  set owner [string map {.u_cell {}} [dict get $cell owner]]
  puts $channel [format "cell %-44s %-22s level %2d below %-10s gate %s" $name \
    [[[$block findInst $name] getMaster] getName] [dict get $cell level] [dict get $cell root] \
    [expr {$owner == "" ? "-" : $owner}]]
}
dict for {pin owner} $others {
  set owner [string map {.u_cell {}} $owner]
  puts $channel [format "pin  %-44s gate %s" $pin [expr {$owner == "" ? "-" : $owner}]]
}
close $channel

# figures
set free_flops $count(,flop)
puts "FIGURE clock_gates [llength $gates]"
puts "FIGURE clock_antenna_diodes $::clock_diodes"
puts "FIGURE gated_flops $gated_flops"
puts "FIGURE free_running_flops $free_flops"
if {$gated_flops + $free_flops > 0} {
  puts [format "FIGURE gated_sinks_pct %.2f" [expr {100.0 * $gated_flops / ($gated_flops + $free_flops)}]]
}
puts "FIGURE misplaced_sinks $misplaced"
puts "FIGURE shared_buffers [dict size $shared]"
puts "FIGURE root_gate_most_levels $root_levels"
puts "FIGURE free_running_buffers $count(,buffer)"
puts "FIGURE free_running_delay_buffers $count(,delay)"
puts [format "FIGURE gated_idle_mw %.4f" [expr {$gated_idle / 1e3}]]
puts [format "FIGURE free_running_tree_idle_mw %.4f" [expr {($power(tree,idle) + $power(delays,idle)) / 1e3}]]
puts [format "FIGURE free_running_delay_idle_mw %.4f" [expr {$power(delays,idle) / 1e3}]]
puts [format "FIGURE free_running_idle_mw %.4f" [expr {($power(tree,idle) + $power(delays,idle) + $power(flops,idle)) / 1e3}]]
puts [format "FIGURE free_running_load_mw %.4f" [expr {($power(tree,load) + $power(delays,load) + $power(flops,load)) / 1e3}]]
puts [format "FIGURE other_cells_idle_mw %.4f" [expr {$residual(idle) / 1e3}]]
puts [format "FIGURE standard_cell_idle_mw %.4f" [expr {$total(idle) / 1e3}]]
puts [format "FIGURE standard_cell_load_mw %.4f" [expr {$total(load) / 1e3}]]

if {$failures > 0} {
  puts "clock gate check: $failures failures"
  exit 1
}
puts "clock gate check: pass"
