package require json

set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# inputs
# an empty PSI_POWER_SPEF takes the wires from the placement, for a stage before routing
set spef ""
if {[info exists ::env(PSI_POWER_SPEF)]} {
  set spef $::env(PSI_POWER_SPEF)
}
if {$spef != "" && ![file readable $spef]} {
  puts "FAIL PSI_POWER_SPEF names no readable file"
  exit 1
}
foreach name {PSI_POWER_ODB PSI_POWER_SDC PSI_POWER_IDLE_VCD PSI_POWER_LOAD_VCD} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL $name names no readable file"
    exit 1
  }
}
set scope psi_power_tb/bench/dut/u_core
if {[info exists ::env(PSI_POWER_SCOPE)]} {
  set scope $::env(PSI_POWER_SCOPE)
}

# idle limit (Cobh-PSI requirements, Targets) and the least share of pins with simulated activity
set most_pct 15.0
set least_annotated_pct 90.0

# libraries at the typical corner, which sign-off's power uses, and the slow one
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
define_corners typ slow
foreach corner {typ slow} suffix {typ_1p20V_25C slow_1p08V_125C} {
  read_liberty -corner $corner $platform/sg13g2_stdcell_$suffix.lib
  foreach macro $macros {
    read_liberty -corner $corner $sram/${macro}_$suffix.lib
  }
}

# partition, routed or with its clock tree
read_db $::env(PSI_POWER_ODB)
set ::clock_tree_built 1
read_sdc $::env(PSI_POWER_SDC)
if {$spef != ""} {
  foreach corner {typ slow} {
    read_spef -corner $corner $spef
  }
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# read_vcd compares each clock's period with the activity, and the generated clocks get theirs only here
report_clock_properties

set leaf_pins [get_pins -hierarchical *]
set leaf_count [llength $leaf_pins]
set macro_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $macro_cells] != 7} {
  fail "expected 7 SRAM macros, found [llength $macro_cells]"
}

proc json_report {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [json::json2dict [sta::redirect_string_end]]
}

# standard-cell power of one window, in mW for each corner, and its share of annotated pins
proc window_power {window vcd} {
  global scope leaf_pins leaf_count macro_cells

  # activities of the previous window are cleared, so that a pin missing from this file stays unannotated
  foreach pin $leaf_pins {
    sta::unset_power_pin_activity $pin
  }
  foreach port [get_ports *] {
    sta::unset_power_pin_activity [sta::get_port_pin $port]
  }

  puts "$window window: $vcd"
  read_vcd -scope $scope $vcd
  sta::redirect_string_begin
  report_activity_annotation -report_unannotated
  set listing [split [sta::redirect_string_end] "\n"]
  set unannotated [llength [lsearch -all -glob $listing "*/*"]]
  set annotated_pct [expr {100.0 * ($leaf_count - $unannotated) / $leaf_count}]

  set result [dict create annotated_pct $annotated_pct]
  foreach corner {typ slow} {
    set design [json_report "report_power -scene $corner -digits 6 -format json"]
    set total [dict get $design Total total]
    set macro_total 0.0
    foreach entry [json_report "report_power -scene $corner -instances \$macro_cells -digits 6 -format json"] {
      set macro_total [expr {$macro_total + [dict get $entry total]}]
    }
    set cells_mw [expr {1e3 * ($total - $macro_total)}]
    puts [format "%s window at %s: total %.3f mW, SRAM macros %.3f mW, standard cells %.3f mW" \
      $window $corner [expr {1e3 * $total}] [expr {1e3 * $macro_total}] $cells_mw]
    dict set result $corner $cells_mw
  }
  return $result
}

set idle [window_power idle $::env(PSI_POWER_IDLE_VCD)]
set load [window_power load $::env(PSI_POWER_LOAD_VCD)]

# figures
puts [format "FIGURE idle_annotated_pct %.2f" [dict get $idle annotated_pct]]
puts [format "FIGURE load_annotated_pct %.2f" [dict get $load annotated_pct]]
foreach window {idle load} {
  if {[dict get [set $window] annotated_pct] < $least_annotated_pct} {
    fail [format "%s window annotates %.2f%% of the pins, at least %.0f%% needed" $window [dict get [set $window] annotated_pct] $least_annotated_pct]
  }
}
foreach corner {typ slow} label {"" _slow} {
  set idle_mw [dict get $idle $corner]
  set load_mw [dict get $load $corner]
  puts [format "FIGURE idle_power%s_mw %.3f" $label $idle_mw]
  puts [format "FIGURE load_power%s_mw %.3f" $label $load_mw]
  if {$load_mw <= 0.0} {
    fail "load window shows no standard-cell power at $corner"
    continue
  }
  puts [format "FIGURE idle_power%s_pct %.2f" $label [expr {100.0 * $idle_mw / $load_mw}]]
}

# the target is judged at the typical corner, as sign-off judges power
if {[dict get $load typ] > 0.0} {
  set idle_pct [expr {100.0 * [dict get $idle typ] / [dict get $load typ]}]
  if {$idle_pct > $most_pct} {
    fail [format "idle standard-cell power is %.2f%% of full load, at most %.1f%% allowed" $idle_pct $most_pct]
  }
}

if {$failures > 0} {
  puts "idle power check: $failures failures"
  exit 1
}
puts "idle power check: pass"
