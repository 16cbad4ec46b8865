# core clock balance after the tree
# The tree builder balances the gated subtrees against each other in steps of whole delay buffers,
# from its own estimate, and the clock-net split adds a level to some branches after it. On the tree
# built on run r10's placement at a 200 um buffer distance (trial t1, slow corner, placement parasitics,
# no derates) the subtrees' mean latencies lay 2.96 to 3.35 ns, and the quality unit's flip-flops 2.77
# to 3.34 ns: its memory capture flip-flops beside the south macros hang on a long wire of a 4-drive
# buffer. Skew was 0.60 ns and the latest flip-flop 3.37 ns. Three steps here,
# each timed with the placement estimate:
# 1. each clock gate's own delay chain (gate_delay.tcl) loses or gains buffers of the chain's cell
#    until the mean latency of its flip-flops is nearest the median over all flip-flops;
# 2. a clock buffer above the latest flip-flops whose own stage is slow becomes a 16-drive cell;
# 3. the flip-flops of a clock net that are earlier than PSI_CLOCK_WINDOW below the latest move behind
#    a new 4-drive buffer, in passes, while that keeps them below the latest.
# On trial t4 (the same placement, the whole clock-tree stage with this step) the latest flip-flop came
# to 3.27 ns and the skew to 0.28 ns, with 94 new buffers and 8 cells made 16-drive; idle power at the
# clock tree was 4.89% of full load. Only the core clock's flip-flops count; a buffer that drives a
# memory is left as it is, so the memories keep about the lead that macro_clock.tcl gave them.
set block [ord::get_db_block]
set balance_window [expr {[info exists ::env(PSI_CLOCK_WINDOW)] ? $::env(PSI_CLOCK_WINDOW) : 0.3}]
set balance_cell [[ord::get_db] findMaster sg13g2_buf_4]
set balance_fast [[ord::get_db] findMaster sg13g2_buf_16]
set balance_new 0

proc balance_retime {} {
  estimate_parasitics -placement
}

# core_clk flip-flop clock pins with their latency
proc balance_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match RM_* [get_property $cell ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} {
      continue
    }
    lappend sinks [list [get_full_name $pin] $arrival]
  }
  return $sinks
}

proc balance_summary {tag} {
  set values [lsort -real [lmap sink [balance_sinks] {lindex $sink 1}]]
  set count [llength $values]
  puts [format "clock balance %s: %d flip-flops, latency %.3f to %.3f ns, median %.3f, skew %.3f" $tag $count \
    [lindex $values 0] [lindex $values end] [lindex $values [expr {$count / 2}]] [expr {[lindex $values end] - [lindex $values 0]}]]
  return $values
}

proc balance_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# a new buffer of MASTER in front of the pin ITERM, at LOCATION
proc balance_insert {iterm master location} {
  global block balance_new
  set net [$iterm getNet]
  incr balance_new
  set buffer [odb::dbInst_create $block $master "clkbalance_$balance_new"]
  set output [odb::dbNet_create $block "clkbalance_net_$balance_new"]
  $output setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $iterm connect $output
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
}

# a buffer taken out, its loads moved to its input net
proc balance_remove {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm X] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  odb::dbInst_destroy $buffer
}

# step 1: the gates' own chains
# each flip-flop's gate, by its clock path
proc balance_gate_of {pin_name} {
  set iterm [lindex [sta::sta_to_db_pin [get_pins $pin_name]] 0]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [balance_driver $iterm]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      return $driver
    }
    if {![string match sg13g2_buf_* $master]} {
      return ""
    }
    set iterm [$driver findITerm A]
  }
  return ""
}

set values [balance_summary "after the tree"]
set median [lindex $values [expr {[llength $values] / 2}]]
set groups [dict create]
foreach sink [balance_sinks] {
  lassign $sink pin arrival
  set gate [balance_gate_of $pin]
  if {$gate ne ""} {
    dict lappend groups [$gate getName] $arrival
  }
}

# the chain's step is the mean delay of a chain buffer, from the chains themselves
set steps {}
foreach inst [$block getInsts] {
  if {[string match gatedelay_* [$inst getName]]} {
    set name [$inst getName]
    set in [get_property [get_pins $name/A] arrival_max_rise]
    set out [get_property [get_pins $name/X] arrival_max_rise]
    lappend steps [expr {$out - $in}]
  }
}
if {[llength $steps] > 0} {
  set step [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
} else {
  set step 0.12
}
puts [format "clock balance: median %.3f ns, chain step %.3f ns from %d chain buffers" $median $step [llength $steps]]

set changed 0
dict for {gate_name arrivals} $groups {
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set shift [expr {int(round(($mean - $median) / $step))}]
  if {$shift == 0} {
    continue
  }
  set gate [$block findInst $gate_name]
  # the gate's own chain, from its output
  set chain {}
  set net [[$gate findITerm GCLK] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match gatedelay_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || [llength [$net getITerms]] != 2} {
      break
    }
    lappend chain $next
    set net [[$next findITerm X] getNet]
  }
  if {$shift > 0} {
    set remove [expr {min($shift, [llength $chain])}]
    foreach buffer [lrange $chain 0 [expr {$remove - 1}]] {
      balance_remove $buffer
    }
    if {$remove > 0} {
      puts [format "clock balance: %s mean %.3f ns, %d of its %d chain buffers removed" $gate_name $mean $remove [llength $chain]]
      incr changed
    }
  } else {
    set location [$gate getLocation]
    for {set index 0} {$index < -$shift} {incr index} {
      set output [[$gate findITerm GCLK] getNet]
      # in front of every load of the gate's output: a buffer on the output net itself
      set buffer_name "clkbalance_[expr {$balance_new + 1}]"
      incr balance_new
      set buffer [odb::dbInst_create $block $balance_cell $buffer_name]
      set net_new [odb::dbNet_create $block "clkbalance_net_$balance_new"]
      $net_new setSigType CLOCK
      [$gate findITerm GCLK] disconnect
      [$gate findITerm GCLK] connect $net_new
      [$buffer findITerm A] connect $net_new
      [$buffer findITerm X] connect $output
      $buffer setLocation [lindex $location 0] [lindex $location 1]
      $buffer setPlacementStatus PLACED
    }
    puts [format "clock balance: %s mean %.3f ns, %d buffers added after it" $gate_name $mean [expr {-$shift}]]
    incr changed
  }
}
detailed_placement
balance_retime
set values [balance_summary "after the gates' chains"]

# leaf nets of the core clock's flip-flops: driver, its sinks' latest latency
proc balance_leaves {} {
  set leaves [dict create]
  foreach sink [balance_sinks] {
    lassign $sink pin arrival
    set iterm [lindex [sta::sta_to_db_pin [get_pins $pin]] 0]
    set driver [balance_driver $iterm]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      continue
    }
    set name [$driver getName]
    if {![dict exists $leaves $name] || [dict get $leaves $name] < $arrival} {
      dict set leaves $name $arrival
    }
  }
  return $leaves
}

# leaves that drive no memory
proc balance_plain {driver} {
  foreach iterm [[[$driver findITerm X] getNet] getITerms] {
    if {[string match RM_* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# leaves that drive flip-flops alone
proc balance_leaf {driver} {
  foreach iterm [[[$driver findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && ([string match RM_* [[[$iterm getInst] getMaster] getName]]
        || [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
        || [string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]])} {
      return 0
    }
  }
  return 1
}

# step 2: slow stages above the latest flip-flops
# A branch that reaches flip-flops placed apart from the rest of their unit, such as the memory capture
# flip-flops beside the macros' pins, ends in a long wire that a 4-drive buffer drives slowly. Each
# clock buffer whose stage, from its input to the farthest of its loads' inputs, is slower than
# PSI_CLOCK_SLOW_STAGE and which reaches flip-flops in the upper half of the window becomes a 16-drive cell.
set latest [lindex $values end]
set slow_stage [expr {[info exists ::env(PSI_CLOCK_SLOW_STAGE)] ? $::env(PSI_CLOCK_SLOW_STAGE) : 0.3}]
# each clock buffer's latest flip-flop, walked up from the flip-flops
proc balance_reach {} {
  set reach [dict create]
  foreach sink [balance_sinks] {
    lassign $sink pin arrival
    set iterm [lindex [sta::sta_to_db_pin [get_pins $pin]] 0]
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [balance_driver $iterm]
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        break
      }
      set name [$driver getName]
      if {![dict exists $reach $name] || [dict get $reach $name] < $arrival} {
        dict set reach $name $arrival
      }
      set iterm [$driver findITerm A]
    }
  }
  return $reach
}
set reach [balance_reach]
set upsized 0
set pass_upsized 1
for {set pass 0} {$pass < 3 && $pass_upsized > 0} {incr pass} {
set pass_upsized 0
if {$pass > 0} {
  set reach [balance_reach]
  set latest [lindex [lsort -real [lmap sink [balance_sinks] {lindex $sink 1}]] end]
}
dict for {name arrival} $reach {
  if {$arrival < $latest - $balance_window / 2} {
    continue
  }
  set driver [$block findInst $name]
  if {[[$driver getMaster] getName] eq "sg13g2_buf_16" || ![balance_plain $driver]} {
    continue
  }
  set start [get_property [get_pins $name/A] arrival_max_rise]
  set end $start
  foreach iterm [[[$driver findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set end [expr {max($end, [get_property $pin arrival_max_rise])}]
    }
  }
  if {$end - $start > $slow_stage} {
    $driver swapMaster $balance_fast
    incr upsized
    incr pass_upsized
  }
}
detailed_placement
balance_retime
}
puts "clock balance: $upsized slow clock buffers made 16-drive"
detailed_placement
balance_retime
set values [balance_summary "after the slow stages"]

# step 3: the early flip-flops
# The flip-flops of one clock net that are earlier than PSI_CLOCK_WINDOW below the latest move behind a new
# buffer at their centre, in passes, while the rise that the pass before measured keeps them below the latest.
proc balance_early {floor} {
  set groups [dict create]
  foreach sink [balance_sinks] {
    lassign $sink pin arrival
    if {$arrival >= $floor} {
      continue
    }
    set iterm [lindex [sta::sta_to_db_pin [get_pins $pin]] 0]
    set driver [balance_driver $iterm]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] || ![balance_plain $driver]} {
      continue
    }
    dict lappend groups [$driver getName] [list $iterm $arrival]
  }
  return $groups
}

set rise [expr {1.5 * $step}]
set raised 0
set added 0
for {set pass 0} {$pass < 4} {incr pass} {
  set latest [lindex $values end]
  set floor [expr {$latest - $balance_window}]
  set moved {}
  dict for {name members} [balance_early $floor] {
    set top [tcl::mathfunc::max {*}[lmap member $members {lindex $member 1}]]
    if {$top + $rise > $latest} {
      continue
    }
    set x 0
    set y 0
    foreach member $members {
      lassign [[lindex $member 0] getAvgXY] found px py
      incr x $px
      incr y $py
    }
    set count [llength $members]
    set location [list [expr {$x / $count}] [expr {$y / $count}]]
    set net [[lindex $members 0 0] getNet]
    incr balance_new
    set buffer [odb::dbInst_create $block $balance_cell "clkbalance_$balance_new"]
    set output [odb::dbNet_create $block "clkbalance_net_$balance_new"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach member $members {
      [lindex $member 0] disconnect
      [lindex $member 0] connect $output
    }
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    lappend moved [list [$buffer getName] $top]
    incr raised $count
    incr added
  }
  if {[llength $moved] == 0} {
    break
  }
  detailed_placement
  balance_retime
  # the rise that this pass gave, for the next
  set rises {}
  foreach entry $moved {
    lassign $entry name top
    set now 0
    foreach iterm [[[[$block findInst $name] findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set now [expr {max($now, [get_property $pin arrival_max_rise])}]
      }
    }
    lappend rises [expr {$now - $top}]
  }
  set rise [tcl::mathfunc::max {*}$rises]
  set values [balance_summary [format "after early pass %d, %d groups, largest rise %.3f ns" $pass [llength $moved] $rise]]
}
puts "clock balance: $raised early flip-flops moved, behind $added new buffers"
