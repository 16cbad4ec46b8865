# The global route stage's repairs can put a buffer in front of a memory pin or behind a memory output,
# which leaves a diode on the other side of it: each diode goes back onto its pin's net, a new gate that
# a memory drives gets its own, and those nets are routed again before the guides are written anew.
global_route -start_incremental
set nets [psi_macro_diodes]
if { [llength $nets] } {
  global_connect
  detailed_placement
  check_placement -verbose
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_diodes.rpt
if { [psi_macro_diodes_missing] } {
  utl::error FLW 301 "memory pins without their antenna diode after global routing"
}
write_guides $::env(RESULTS_DIR)/route.guide
