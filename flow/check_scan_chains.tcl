read_db $::env(PSI_CHECK_ODB)
set block [ord::get_db_block]
set failures 0

proc fail { message } {
  puts "FAIL  $message"
  incr ::failures
}

# targets from the plan
set chains 8
set spread_limit 5.0

# cells that only pass a value on, with the inversion that each adds
proc pass_parity { inst } {
  set master [[$inst getMaster] getName]
  if { [regexp {^sg13g2_(buf|dlygate|dlyb)} $master] } {
    return 0
  }
  if { [regexp {^sg13g2_inv_} $master] } {
    return 1
  }
  return -1
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return ""
}

# inputs reached from a net through buffers and inverters, each with its parity
proc reached_inputs { net parity } {
  set reached {}
  set work [list [list $net $parity]]
  set seen {}
  while { [llength $work] > 0 } {
    lassign [lindex $work 0] net parity
    set work [lrange $work 1 end]
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set step [pass_parity $inst]
      set output [output_iterm $inst]
      if { $step >= 0 && $output != "" && [$output getNet] != "NULL" } {
        lappend work [list [$output getNet] [expr { $parity ^ $step }]]
      } else {
        lappend reached [list $iterm $parity]
      }
    }
  }
  return $reached
}

# the driver of a net, looking back through buffers and inverters; returns {driver parity}
proc source_of { net } {
  set parity 0
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list $bterm $parity]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return [list "" $parity]
    }
    set step [pass_parity $driver]
    if { $step < 0 } {
      return [list $driver $parity]
    }
    set parity [expr { $parity ^ $step }]
    set net [[input_iterm $driver] getNet]
  }
  return [list "" $parity]
}

proc net_of_port { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    return "NULL"
  }
  return [$bterm getNet]
}

# scan flip-flops
set flops {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] != "NULL" } {
    lappend flops $inst
  }
}
puts "scan flip-flops: [llength $flops]"
if { [llength $flops] == 0 } {
  fail "no scan flip-flops in the database"
}

# scan enable on every flip-flop, with no inversion
set wrong_enable 0
foreach flop $flops {
  set net [[$flop findITerm SCE] getNet]
  lassign [source_of $net] source parity
  if { $source == "" || [$source getName] != "scan_en" || $parity } {
    incr wrong_enable
    if { $wrong_enable <= 5 } {
      fail "SCE of [$flop getName] is not driven by scan_en"
    }
  }
}
if { $wrong_enable > 5 } {
  fail "SCE of [expr { $wrong_enable - 5 }] more flip-flops is not driven by scan_en"
}

# result multiplexers, selected by test_mode, each driving its res_data pin
set tails {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  lassign [source_of [net_of_port "res_data\[$chain\]"]] mux output_parity
  if { $mux == "" || ![string match "*u_res_data_mux*" [$mux getName]] || [$mux findITerm A1] == "NULL" } {
    fail "res_data\[$chain\] is not driven by a result multiplexer"
    lappend tails ""
    continue
  }
  lassign [source_of [[$mux findITerm S] getNet]] select select_parity
  if { $select == "" || [$select getName] != "test_mode" || $select_parity } {
    fail "[$mux getName] is not selected by test_mode"
  }
  lappend tails [list [$mux findITerm A1] $output_parity]
}

# trace every chain from its scan input to its result multiplexer
set chain_file [open $::env(PSI_SCAN_CHAIN_FILE) w]
set lengths {}
array set chained {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set tail [lindex $tails $chain]
  set net [net_of_port "pix_data\[$chain\]"]
  set parity 0
  set members {}
  set complete 0
  set last "pix_data\[$chain\]"
  while { $net != "NULL" } {
    set next {}
    foreach entry [reached_inputs $net $parity] {
      lassign $entry iterm reached_parity
      set name [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if { $name == "SCD" } {
        lappend next [list $inst $reached_parity]
      } elseif { $name == "A1" && [string match "*u_res_data_mux*" [$inst getName]] } {
        lappend next [list "" $reached_parity $iterm]
      }
    }
    if { [llength $next] != 1 } {
      fail "chain $chain breaks after $last, which reaches [llength $next] scan inputs"
      break
    }
    lassign [lindex $next 0] flop parity iterm
    if { $flop == "" } {
      if { $tail == "" || $iterm != [lindex $tail 0] } {
        fail "chain $chain ends on the wrong result multiplexer [[$iterm getInst] getName]"
        break
      }
      set parity [expr { $parity ^ [lindex $tail 1] }]
      set complete 1
      break
    }
    if { [info exists chained([$flop getId])] } {
      fail "chain $chain reaches [$flop getName] a second time"
      break
    }
    set chained([$flop getId]) $chain
    lappend members $flop
    set last [$flop getName]
    set net [[$flop findITerm Q] getNet]
  }
  if { $net == "NULL" } {
    fail "chain $chain breaks at the unconnected output of $last"
  }
  set length [llength $members]
  lappend lengths $length
  puts [format "chain %d length %d%s%s" $chain $length \
    [expr { $parity ? " inverted" : "" }] [expr { $complete ? "" : " incomplete" }]]
  puts "FIGURE scan_chain_length_$chain $length"

  # chain list for the shift simulation, scan input first
  puts $chain_file "chain $chain length $length inverted $parity complete $complete"
  foreach flop $members {
    puts $chain_file [$flop getName]
  }
}
close $chain_file

# every scan flip-flop in a chain
set unchained {}
foreach flop $flops {
  if { ![info exists chained([$flop getId])] } {
    lappend unchained [$flop getName]
  }
}
puts "FIGURE scan_flops_unchained [llength $unchained]"
if { [llength $unchained] > 0 } {
  fail "[llength $unchained] scan flip-flops are in no chain, first [lindex $unchained 0]"
}

# balance
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if { $longest > 0 } {
  set spread [expr { 100.0 * ($longest - $shortest) / $longest }]
} else {
  set spread 100.0
}
puts [format "FIGURE scan_chain_spread_pct %.2f" $spread]
if { $spread > $spread_limit } {
  fail [format "chain lengths %d to %d spread %.2f%%, more than %.1f%%" $shortest $longest $spread $spread_limit]
}

if { $failures > 0 } {
  puts "scan chain check: $failures failures"
  exit 1
}
puts "scan chain check: pass"
