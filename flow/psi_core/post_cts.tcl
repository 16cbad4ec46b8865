# port budgets count from the built tree, so the constraints are read again before timing repair
set ::clock_tree_built 1
source $::env(PSI_SDC_FILE)
estimate_parasitics -placement
source $::env(PSI_FLOW)/macro_clock.tcl
source $::env(PSI_FLOW)/gate_delay.tcl
source $::env(PSI_FLOW)/clock_fanout.tcl
source $::env(PSI_FLOW)/clock_balance.tcl

repair_timing_helper
detailed_placement
check_placement -verbose
