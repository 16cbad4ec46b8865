# views
set lefs {}
if {[info exists ::env(HANDOFF_LEFS)]} {
  set lefs $::env(HANDOFF_LEFS)
}
set libs {}
if {[info exists ::env(HANDOFF_LIBS)]} {
  set libs $::env(HANDOFF_LIBS)
}
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
puts "views: [llength $lefs] LEF files, [llength $libs] Liberty files"

# netlist
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
puts "$::env(HANDOFF_TOP): [llength [get_cells *]] instances, [llength [get_nets *]] nets, [llength [get_ports *]] ports"

# constraints of one mode
if {[info exists ::env(HANDOFF_SDC)]} {
  read_sdc $::env(HANDOFF_SDC)
  puts "clocks: [lsort [lmap clock [all_clocks] {get_name $clock}]]"
}

# parasitics of one corner
if {[info exists ::env(HANDOFF_SPEF)]} {
  read_spef $::env(HANDOFF_SPEF)
  report_parasitic_annotation
  report_parasitic_annotation -report_unannotated > $::env(HANDOFF_UNANNOTATED)

  # A driver may go without parasitics only where no wire is drawn: an output left open (the clock tree's
  # dummy loads), or a bond pad lying on its pad cell's pin.
  proc pad_pin {pin} {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    expr {[string match sg13g2_IOPad* $cell] || [string match bondpad_* $cell]}
  }
  set open 0
  set bond 0
  set faults 0
  set listing [open $::env(HANDOFF_UNANNOTATED)]
  foreach line [split [read $listing] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set pads 1
    if {$pin ne ""} {
      set net [$pin net]
      set pads [pad_pin $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net in {NULL {}}} {
      incr open
      continue
    }
    set loads {}
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_full_name $other] ne $name} {
        lappend loads $other
        set pads [expr {$pads && [pad_pin $other]}]
      }
    }
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports] > 0 && $pads && ([llength $loads] > 0 || $pin ne "")} {
      incr bond
    } elseif {[llength $loads] == 0} {
      incr open
    } else {
      puts "Error: $name drives [llength $loads] pins on net [get_full_name $net] without parasitics"
      incr faults
    }
  }
  close $listing
  puts "unannotated drivers: $open with open outputs, $bond between a bond pad and its pad cell, $faults with loads"
}

puts "handoff session done"
