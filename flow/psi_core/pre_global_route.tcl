# antenna diodes beside the memories' pins, placed before the router's first pass (macro_diodes.tcl)
source $::env(PSI_FLOW)/macro_diodes.tcl
psi_macro_diodes
global_connect
detailed_placement
check_placement -verbose
