source $::env(PSI_FLOW)/eco_hold.tcl

source $::env(PSI_FLOW)/eco_test_clock.tcl
