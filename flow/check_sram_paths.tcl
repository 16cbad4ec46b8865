set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(PSI_CHECK_ODB)
# after the clock tree the clocks are propagated, with the constraints' port budgets read against the tree
if {[info exists ::env(PSI_CHECK_PROPAGATED)] && $::env(PSI_CHECK_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(PSI_CHECK_SDC)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
# extracted parasitics on a routed database, estimates before routing
if {[info exists ::env(PSI_CHECK_SPEF)]} {
  if {![file exists $::env(PSI_CHECK_SPEF)]} {
    error "no parasitics at $::env(PSI_CHECK_SPEF)"
  }
  read_spef $::env(PSI_CHECK_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# before timing repair the slack means little, so PSI_SRAM_SLACK_NS = none reports it without judging
set least_slack 0.5
if {[info exists ::env(PSI_SRAM_SLACK_NS)]} {
  set least_slack $::env(PSI_SRAM_SLACK_NS)
}
set buffer_pattern {^sg13g2_(buf|dlygate|dlyb)}
set flop_pattern {^sg13g2_s?df}
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# walk from a macro input back to its driver through buffers only
proc driver_of {iterm} {
  global buffer_pattern
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {![regexp $buffer_pattern [$master getName]]} {
      return $driver
    }
    set input ""
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal]} {
        set input $pin
      }
    }
    set net [$input getNet]
  }
}

# walk from a macro output forward to its loads through buffers only
proc loads_of {iterm} {
  global buffer_pattern
  set found {}
  set nets [list [$iterm getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {![$other isInputSignal]} {
        continue
      }
      set master [[$other getInst] getMaster]
      # an antenna diode beside a capture flip-flop loads the net and passes nothing on
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      if {[regexp $buffer_pattern [$master getName]]} {
        foreach pin [[$other getInst] getITerms] {
          if {[$pin isOutputSignal]} {
            lappend nets [$pin getNet]
          }
        }
      } else {
        lappend found $other
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  incr macros
  set name [$inst getName]
  set pins 0

  # inputs from flip-flops
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^A_(ADDR|DIN|WEN|REN|MEN)} $pin]} {
      continue
    }
    incr pins
    set driver [driver_of $iterm]
    if {$driver eq ""} {
      fail "$name/$pin has no driver"
      continue
    }
    set driver_master [[[$driver getInst] getMaster] getName]
    # bits that the design writes as constants come from tie cells, with nothing in between
    if {[regexp {^sg13g2_tie} $driver_master]} {
      continue
    }
    if {![regexp $flop_pattern $driver_master]} {
      fail "$name/$pin is driven by [[$driver getInst] getName] ($driver_master), not a flip-flop"
    }
  }

  # outputs into capture flip-flops only
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^A_DOUT} $pin]} {
      continue
    }
    incr pins
    set loads [loads_of $iterm]
    if {[llength $loads] == 0} {
      fail "$name/$pin loads nothing"
    }
    foreach load $loads {
      set load_master [[[$load getInst] getMaster] getName]
      set load_pin [[$load getMTerm] getName]
      if {![regexp $flop_pattern $load_master] || $load_pin ne "D"} {
        fail "$name/$pin loads [[$load getInst] getName]/$load_pin ($load_master), not a capture flip-flop's D"
      }
    }
  }

  # setup slack into and out of the macro
  foreach direction {in out} {
    if {$direction eq "in"} {
      set through [get_pins -quiet "$name/A_ADDR* $name/A_DIN* $name/A_WEN $name/A_REN $name/A_MEN"]
      set paths [find_timing_paths -path_delay max -through $through -group_path_count 1]
    } else {
      set paths [find_timing_paths -path_delay max -from [get_pins -quiet $name/A_DOUT*] -group_path_count 1]
    }
    if {[llength $paths] == 0} {
      fail "$name has no timed path $direction"
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "%-20s %-4s setup slack %7.3f ns" $name $direction $slack]
    if {$least_slack ne "none" && $slack < $least_slack} {
      fail "$name $direction setup slack $slack ns is below $least_slack ns"
    }
  }
  puts "$name: $pins functional pins checked"
}

if {$macros != 7} {
  fail "found $macros macros, expected 7"
}
if {$failures > 0} {
  puts "SRAM PATHS FAIL ($failures)"
  exit 1
}
if {$least_slack eq "none"} {
  puts "SRAM PATHS PASS (structure; slack reported, not judged)"
} else {
  puts "SRAM PATHS PASS"
}
