# the flow's own netlist leaves out the antenna diodes, but its SPEF routes nets through their pins,
# so flat timing reads a netlist that keeps them and drops only cells without a timing view
read_db $::env(PSI_FLAT_ODB)

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach type {COVER* RING PAD_SPACER CORE_SPACER CORE_FEEDTHROUGH CORE_WELLTAP ENDCAP*} {
      if {[string match $type [$master getType]]} {
        lappend physical_only [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $physical_only $::env(PSI_FLAT_NETLIST)
