# memories clocked ahead of their flip-flops
# The tree builder balances each gate's memory branch to its register branch with a chain of delay
# buffers. Buffers are taken off the end of that chain until the memories' clock is at least
# PSI_MACRO_CLOCK_LEAD ahead of the median flip-flop behind the same gate, which gives the read
# path setup margin and the write data hold margin against the memories' long hold time.
set lead $::env(PSI_MACRO_CLOCK_LEAD)

proc clock_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_buffer { inst } {
  return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

proc pin_arrival { name } {
  return [get_property [get_pins $name] arrival_max_rise]
}

# the memory branch of each gate: its chain of delay buffers and the memories below it
set branches [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set net [[$inst findITerm A_CLK] getNet]
  set chain {}
  set driver [clock_driver $net]
  while { $driver != "" && [is_buffer $driver] } {
    if { [string match "delaybuf_*" [$driver getName]] } {
      lappend chain [$driver getName]
    }
    set driver [clock_driver [[$driver findITerm A] getNet]]
  }
  if { $driver == "" } {
    utl::error FLW 301 "no clock gate above [$inst getName]"
  }
  dict set branches [$driver getName] chain $chain
  dict lappend branches [$driver getName] memories [$inst getName]
}

# flip-flops behind each gate, outside its memory branch
proc gate_flops { gate chain } {
  set flops {}
  set pending [list [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [lsearch -exact $chain [$inst getName]] >= 0 } {
        continue
      }
      if { [is_buffer $inst] } {
        set output [[$inst findITerm X] getNet]
        if { $output != "NULL" } {
          lappend pending $output
        }
      } elseif { [[$inst getMaster] findMTerm SCD] != "NULL" } {
        lappend flops "[$inst getName]/CLK"
      }
    }
  }
  return $flops
}

dict for { gate branch } $branches {
  set chain [dict get $branch chain]
  set memories [dict get $branch memories]
  set arrivals {}
  foreach pin [gate_flops $gate $chain] {
    lappend arrivals [pin_arrival $pin]
  }
  if { [llength $arrivals] == 0 } {
    utl::error FLW 302 "no flip-flops behind $gate"
  }
  set median [lindex [lsort -real $arrivals] [expr { [llength $arrivals] / 2 }]]

  # take buffers off next to the gate, so that the branch keeps its placed tail
  set removed 0
  while { [llength $chain] } {
    set memory_arrival 0.0
    foreach memory $memories {
      set memory_arrival [expr { max($memory_arrival, [pin_arrival $memory/A_CLK]) }]
    }
    if { $memory_arrival <= $median - $lead } {
      break
    }
    set buffer [lindex $chain end]
    set chain [lrange $chain 0 end-1]
    remove_buffers $buffer
    estimate_parasitics -placement
    incr removed
  }
  puts [format "memory clock %s: %d delay buffers removed, memories at %.3f ns, median flip-flop at %.3f ns" \
    $gate $removed $memory_arrival $median]
}
