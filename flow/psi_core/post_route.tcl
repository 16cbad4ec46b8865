source $::env(PSI_FLOW)/eco_hold.tcl

source $::env(PSI_FLOW)/eco_test_clock.tcl

source $::env(PSI_FLOW)/eco_antenna.tcl

# every memory input, and every gate that a memory output drives, keeps its diode on its net
if { [psi_macro_diodes_missing] } {
  utl::error FLW 302 "memory pins without their antenna diode after the routing ECO"
}
