set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return $default
}

proc require {path} {
  if {![file readable $path]} {
    puts "Error: input $path is missing"
    exit 1
  }
  return $path
}

proc require_spef {path design} {
  set spef [open [require $path]]
  set name ""
  for {set line 0} {$line < 20 && [gets $spef text] >= 0} {incr line} {
    regexp {^\*DESIGN "(.*)"} $text -> name
  }
  close $spef
  if {$name ne $design} {
    puts "Error: $path holds the parasitics of '$name', not of $design"
    exit 1
  }
  return $path
}

# the leaf pin that drives a pin's net
proc net_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {![get_property $driver is_hierarchical]} {
      return $driver
    }
  }
  return ""
}

# whether a clock pin is fed, through buffers alone, by a clock gate whose GATE and SCE are held at 0
proc held_closed {pin} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $pin]
    if {$driver eq ""} {
      return 0
    }
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    if {[string match sg13g2_slgcp_* $ref]} {
      foreach input {GATE SCE} {
        set gate_pin [get_pins -quiet [get_full_name $cell]/$input]
        if {$gate_pin eq "" || [sta::pin_sim_logic_value $gate_pin] ne "0"} {
          return 0
        }
      }
      return 1
    }
    if {![regexp {^sg13g2_(buf|dlygate)} $ref]} {
      return 0
    }
    set pin [get_pins [get_full_name $cell]/A]
  }
  return 0
}

# corner
set corner [setting PSI_FLAT_CORNER ""]
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C sg13g2_io_fast_1p32V_3p6V_m40C}
}
if {![dict exists $corner_libs $corner]} {
  puts "Error: PSI_FLAT_CORNER must be slow or fast"
  exit 1
}
lassign [dict get $corner_libs $corner] stdcell_lib sram_suffix io_lib

# liberty
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty [require $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$stdcell_lib.lib]
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty [require $kit/sg13g2_sram/lib/$sram$sram_suffix.lib]
}
read_liberty [require $kit/sg13g2_io/lib/$io_lib.lib]

# netlists and parasitics of both levels
set chip_results $root/build/psi_chip/results/ihp-sg13g2/psi_chip/base
set core_results $root/build/psi_core/results/ihp-sg13g2/psi_core/base
set chip_netlist [require [setting PSI_FLAT_CHIP_NETLIST $chip_results/6_final.v]]
set core_netlist [require [setting PSI_FLAT_CORE_NETLIST $core_results/6_final.v]]
set core_spef [require_spef [setting PSI_FLAT_CORE_SPEF $core_results/6_final.spef] psi_core]
# the chip's wiring may be left out only while the chip is not yet routed, and no figure is final then
if {[setting PSI_FLAT_NO_CHIP_SPEF 0]} {
  set chip_spef ""
  puts "Warning: chip parasitics not read, PSI_FLAT_NO_CHIP_SPEF is set"
} else {
  set chip_spef [require_spef [setting PSI_FLAT_CHIP_SPEF $chip_results/6_final.spef] psi_chip]
}

# limits (Cobh-PSI requirements, Targets)
set insertion_limit [setting PSI_FLAT_INSERTION_NS 3.5]
set skew_limit [setting PSI_FLAT_SKEW_NS 0.6]

set reports [setting PSI_FLAT_REPORTS $root/build/flat_timing]
file mkdir $reports

# the chip's constraints, with the partition's own clocks and exceptions named through u_core
set mode_constraints {
  func {psi_chip/constraints/psi_chip_func.sdc flat/flat_func.sdc}
  shift {psi_chip/constraints/psi_chip_shift.sdc}
  mbist {psi_chip/constraints/psi_chip_func.sdc flat/flat_func.sdc flat/flat_mbist.sdc}
}
set ::clock_tree_built 1
set misses {}

foreach mode [dict keys $mode_constraints] {
  puts "mode $mode, corner $corner"

  # link afresh for each mode, since constraints cannot be unloaded
  read_verilog $chip_netlist
  read_verilog $core_netlist
  link_design psi_chip
  if {$chip_spef ne ""} {
    read_spef $chip_spef
  }
  read_spef -path u_core $core_spef
  report_parasitic_annotation
  report_parasitic_annotation -report_unannotated > $reports/parasitics_$corner.rpt

  foreach sdc [dict get $mode_constraints $mode] {
    read_sdc $root/flow/$sdc
  }
  # constraints added to every mode, for the check's own bad-input runs
  foreach sdc [setting PSI_FLAT_EXTRA_SDC ""] {
    puts "Warning: extra constraints $sdc read in $mode"
    read_sdc [require $sdc]
  }
  report_clock_properties

  # every register clocked, every generated clock traced to its master; a register behind a clock
  # gate that the mode's case analysis holds closed (enable and test enable both at 0) has no clock
  # on purpose, and is counted apart
  set unclocked 0
  set gated_off 0
  foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]] == 0} {
      if {[held_closed $pin]} {
        incr gated_off
      } else {
        incr unclocked
        if {$unclocked <= 10} {
          puts "no clock at [get_full_name $pin] in $mode"
        }
      }
    }
  }
  puts [format "FIGURE flat_%s_%s_gated_off_registers %d" $mode $corner $gated_off]
  if {$unclocked > 0} {
    lappend misses "$unclocked registers without a clock in $mode"
  }
  if {![check_setup -verbose -generated_clocks -loops > $reports/check_${mode}_$corner.rpt]} {
    lappend misses "clocks in $mode (check_${mode}_$corner.rpt)"
  }
  # a memory test enable that matched nothing would leave mbist timed as func
  if {$mode eq "mbist"} {
    set memory_test_active [get_pins -of_objects [get_nets u_core/mbist_active] -filter "direction == output"]
    if {[llength $memory_test_active] != 1 || [sta::pin_sim_logic_value $memory_test_active] ne "1"} {
      lappend misses "mbist_active not held at 1"
    }
  }

  # setup and hold
  set setup_wns [worst_slack -max]
  set hold_wns [worst_slack -min]
  puts [format "FIGURE flat_%s_%s_setup_wns %.3f" $mode $corner $setup_wns]
  puts [format "FIGURE flat_%s_%s_setup_tns %.3f" $mode $corner [total_negative_slack -max]]
  puts [format "FIGURE flat_%s_%s_hold_wns %.3f" $mode $corner $hold_wns]
  puts [format "FIGURE flat_%s_%s_hold_tns %.3f" $mode $corner [total_negative_slack -min]]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/setup_${mode}_$corner.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/hold_${mode}_$corner.rpt
  if {$setup_wns < 0} {
    report_checks -path_delay max -group_path_count 10 -slack_max 0 -format summary
    lappend misses "setup in $mode"
  }
  if {$hold_wns < 0} {
    report_checks -path_delay min -group_path_count 10 -slack_max 0 -format summary
    lappend misses "hold in $mode"
  }

  if {$mode ne "func"} {
    continue
  }

  # result port window, output delays against the falling edge of res_clk at the pins
  set result_outputs [get_ports {res_data[*] res_valid}]
  set window ""
  foreach port $result_outputs {
    foreach slack [list [get_property $port slack_max] [get_property $port slack_min]] {
      if {$window eq "" || $slack < $window} {
        set window $slack
      }
    }
  }
  puts [format "FIGURE result_window_%s_ns %.3f" $corner $window]
  report_checks -path_delay min_max -to $result_outputs -format full_clock_expanded -fields {slew cap} \
    > $reports/result_window_$corner.rpt
  if {$window < 0} {
    lappend misses "result window"
  } elseif {$window > 1e6} {
    lappend misses "result window not timed"
  }

  # core clock insertion delay and skew
  # these are clock tree figures, so they are taken without the on-chip variation derates, which the slacks above carry,
  # and from the pad's own pin, after the driving cell that stands for the board
  unset_timing_derate
  set pad_pin [get_pins -of_objects [get_nets core_clk]]
  set pad_arrival [get_property $pad_pin arrival_max_rise]
  set earliest ""
  set latest ""
  set flops 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set latency [expr {[get_property $pin arrival_max_rise] - $pad_arrival}]
    # memories are clocked a little early on purpose (Cobh-PSI plan, Memories), so they are listed apart
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
      puts [format "core_clk latency at %s %.3f ns" [get_full_name $pin] $latency]
      continue
    }
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] core_clk] < 0} {
      continue
    }
    incr flops
    if {$earliest eq "" || $latency < $earliest} {
      set earliest $latency
      set earliest_pin [get_full_name $pin]
    }
    if {$latest eq "" || $latency > $latest} {
      set latest $latency
      set latest_pin [get_full_name $pin]
    }
  }
  set skew [expr {$latest - $earliest}]
  puts "core_clk reaches $flops flip-flops, from [get_full_name $pad_pin]"
  puts [format "core_clk earliest at %s %.3f ns" $earliest_pin $earliest]
  puts [format "core_clk latest at %s %.3f ns" $latest_pin $latest]
  puts [format "FIGURE core_clk_insertion_ns_%s %.3f" $corner $latest]
  puts [format "FIGURE core_clk_skew_ns_%s %.3f" $corner $skew]
  if {$latest > $insertion_limit} {
    lappend misses "core_clk insertion delay above $insertion_limit ns"
  }
  if {$skew > $skew_limit} {
    lappend misses "core_clk skew above $skew_limit ns"
  }
}

set scope "the $corner corner"
if {$chip_spef eq ""} {
  append scope " without the chip's parasitics"
}
if {[llength $misses] > 0} {
  puts "flat timing at $scope FAILED: [join $misses {, }]"
  exit 1
}
puts "flat timing at $scope passed"
