# delay chains behind the clock gates
# The tree builder balances a shallow gated subtree against the deeper ones at the level above the
# gate, with a chain of delay buffers in front of the gate's clock pin, often tapped by several gates
# along its length, and that chain runs while the gates are closed (run r09). Each gate takes its clock
# from above the chain instead, and gets as many buffers of the same cell of its own, between its
# output and its subtree, so its flip-flops keep their latency and the delay is quiet while it is
# closed. Chain buffers left without a load go. The memories' branches have been trimmed before.
set block [ord::get_db_block]

proc chain_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_delay_buffer { inst } {
  return [expr { $inst != "" && [string match "delaybuf_*" [$inst getName]] }]
}

# each gate's depth behind delay buffers, and the net above them
set moves {}
foreach gate [$block getInsts] {
  if { [[$gate getMaster] getName] != "sg13g2_slgcp_1" } {
    continue
  }
  set net [[$gate findITerm CLK] getNet]
  set driver [chain_driver $net]
  set depth 0
  set master ""
  while { [is_delay_buffer $driver] } {
    incr depth
    set master [$driver getMaster]
    set net [[$driver findITerm A] getNet]
    set driver [chain_driver $net]
  }
  if { $depth > 0 } {
    lappend moves [list $gate $depth $net $master]
  }
}

# each gate from above its chain
foreach move $moves {
  lassign $move gate depth top master
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $top
}

# chain buffers left without a load
set removed 0
set again 1
while { $again } {
  set again 0
  foreach inst [$block getInsts] {
    if { ![is_delay_buffer $inst] } {
      continue
    }
    set output [[$inst findITerm X] getNet]
    set loads 0
    if { $output != "NULL" } {
      foreach iterm [$output getITerms] {
        if { [$iterm isInputSignal] } {
          incr loads
        }
      }
    }
    if { $loads == 0 } {
      [$inst findITerm A] disconnect
      if { $output != "NULL" } {
        [$inst findITerm X] disconnect
        odb::dbNet_destroy $output
      }
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
  }
}

# each gate's own chain between its output and its subtree
set added 0
foreach move $moves {
  lassign $move gate depth top master
  set gate_output [$gate findITerm GCLK]
  set subtree [$gate_output getNet]
  $gate_output disconnect
  set location [$gate getLocation]
  set previous [odb::dbNet_create $block "gatedelay_net_[$gate getId]_0"]
  $previous setSigType CLOCK
  $gate_output connect $previous
  for { set index 1 } { $index <= $depth } { incr index } {
    set buffer [odb::dbInst_create $block $master "gatedelay_[$gate getId]_$index"]
    if { $index == $depth } {
      set next $subtree
    } else {
      set next [odb::dbNet_create $block "gatedelay_net_[$gate getId]_$index"]
      $next setSigType CLOCK
    }
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $next
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    set previous $next
    incr added
  }
  puts "gate delay: [$gate getName] behind $depth delay buffers, now its own after it"
}
puts "gate delay: $removed chain buffers removed, $added added behind [llength $moves] clock gates"
global_connect
detailed_placement
estimate_parasitics -placement
