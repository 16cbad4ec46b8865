# timing of the changed cone on extracted parasitics, and repair of its new cells only
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_route.odb 5_0_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# extraction drops the router's minimum-area patches from the database that it runs on, so it runs
# on a copy in another session and only its parasitics come back
set copy $::env(RESULTS_DIR)/5_5_eco_extract_in.odb
set spef $::env(RESULTS_DIR)/5_5_eco_route.spef
write_db $copy
exec env PSI_ECO_ODB=$copy PSI_ECO_SPEF=$spef $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
  $::env(PSI_ROOT)/flow/psi_core/eco_extract.tcl >@ stdout 2>@ stderr
file delete $copy
read_spef $spef

# the changed cone: the nets that the change routed
set cone_nets {}
set file [open $::env(RESULTS_DIR)/eco_nets.txt]
while { [gets $file name] >= 0 } {
  lappend cone_nets [get_nets $name]
}
close $file

proc cone_slack { nets kind } {
  set paths [find_timing_paths -through $nets -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    return INF
  }
  return [get_property [lindex $paths 0] slack]
}

proc cone_violations { nets } {
  set names {}
  foreach net $nets {
    lappend names [get_full_name $net]
  }
  with_output_to_variable report { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set found {}
  foreach line [split $report "\n"] {
    set pin [lindex $line 0]
    if { [string first / $pin] < 0 } {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if { $net != "" && [lsearch -exact $names [get_full_name $net]] >= 0 } {
      lappend found $pin
    }
  }
  return $found
}

report_checks -through [get_pins eco1_rising/X] -path_delay max -format full_clock_expanded -digits 3
report_checks -through [get_pins eco1_rising/X] -path_delay min -digits 3
set setup [cone_slack $cone_nets max]
set hold [cone_slack $cone_nets min]
set violations [cone_violations $cone_nets]
puts "eco cone: setup $setup ns, hold $hold ns, [llength $violations] electrical violations $violations"

# new cells on a cone path below the margin, or driving a violation, get the next drive strength
set margin $::env(PSI_ECO_SETUP_MARGIN)
set resized {}
if { ($setup != "INF" && $setup < $margin) || [llength $violations] } {
  set cells {}
  foreach path [find_timing_paths -through $cone_nets -path_delay max -group_path_count 20 -endpoint_path_count 5 -slack_max $margin] {
    foreach point [get_property $path points] {
      set inst [[get_property $point pin] instance]
      if { $inst != "NULL" && $inst != "" } {
        lappend cells [get_full_name $inst]
      }
    }
  }
  foreach pin $violations {
    lappend cells [get_full_name [[get_pins $pin] instance]]
  }
  foreach name [lsort -unique $cells] {
    if { ![string match eco1_* $name] } {
      continue
    }
    set master [get_property [get_cells $name] ref_name]
    set stronger [regsub {_1$} $master _2]
    if { $stronger != $master && [get_lib_cells -quiet */$stronger] != "" } {
      replace_cell [get_cells $name] $stronger
      lappend resized $name
      puts "eco repair: $name $master -> $stronger"
    }
  }
}
puts "eco repair: [llength $resized] new cells resized"

# a resized cell is placed and routed again in its own place, its start neighbours locked
if { [llength $resized] } {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental -allow_congestion
  set locked {}
  foreach inst [$block getInsts] {
    if { [lsearch $resized [$inst getName]] < 0 && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach name $resized {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0 && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_repair_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
  if { ![design_is_routed] } {
    error "eco: nets left unrouted after repair"
  }
}
# the new cells and their outlines, for the run record and the picture of the change
set cells [open $::env(RESULTS_DIR)/eco_cells.txt w]
set boxes [open $::env(RESULTS_DIR)/eco_cells_boxes.txt w]
foreach inst [$block getInsts] {
  if { ![string match eco1_* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  puts $cells [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  puts $boxes [format "%s %.3f %.3f %.3f %.3f" [$inst getName] [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $cells
close $boxes
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
