read_db $::env(HANDOFF_ODB)

# Fill, pad fillers and corners carry no function and are left out of both netlists. The supply pads
# and the bond pads have no signal to time, so only the netlist with supply pins keeps them. The antenna
# diodes stay in both, since the extracted parasitics run through their pins.
set physical {}
set untimed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0 && [$master getType] ne "PAD_POWER"} {
      lappend physical [$master getName]
    } elseif {$signals == 0 || [string match COVER* [$master getType]]} {
      lappend untimed [$master getName]
    }
  }
}
write_verilog -remove_cells [concat $physical $untimed] $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_PG_NETLIST)

puts "handoff session done"
