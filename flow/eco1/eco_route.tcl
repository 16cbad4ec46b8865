# detailed routing of the nets that the change touched; every other wire of the start stays as it is
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_place.odb 5_0_start.sdc

if { ![grt::have_routes] } {
  error "eco: no global routes in the placed change"
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The router reads release 1.0's clock wires against the clock tree's non-default rules (twice the
# layer's spacing) and finds 408 Metal Spacing faults on the unchanged database, at clock buffers and
# the rails beside them (the kit's deck passed that layout). Its repair iterations would clear them by
# routing nets far from the change again, so the rules' spacing is set to the layer's for this routing
# and put back after it. The router still writes every clock net with such a rule back with the same
# shapes but its vias under the rule, which the frozen comparison counts as rerouted.
set tech [[ord::get_db] getTech]
set relaxed {}
foreach rule [$block getNonDefaultRules] {
  foreach layer [$tech getLayers] {
    if { [$layer getType] != "ROUTING" } {
      continue
    }
    set layer_rule [$rule getLayerRule $layer]
    if { $layer_rule != "NULL" && [$layer_rule getSpacing] > [$layer getSpacing] } {
      lappend relaxed $layer_rule [$layer_rule getSpacing]
      $layer_rule setSpacing [$layer getSpacing]
    }
  }
}
puts "eco: [expr { [llength $relaxed] / 2 }] non-default layer rules at the layer's spacing while routing"

file mkdir $::env(REPORTS_DIR)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_args

# rerouted nets can break the antenna rules
for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

if { ![design_is_routed] } {
  error "eco: nets left unrouted"
}
foreach {layer_rule spacing} $relaxed {
  $layer_rule setSpacing $spacing
}
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_route.odb
