# antenna diodes at the memories' pins
# The kit's memories carry their own metal and gates behind each pin. In the partition's GDS a net into a
# memory input, or from a memory output into a gate, can join its driver only on a metal above the one
# that makes the antenna: its route then collects metal on the gate's side that no diffusion protects
# until the upper metal is drawn. The router's check_antennas does not see the metal inside a memory,
# so repair_antennas leaves such nets. A diode therefore stands beside each memory input, and beside
# each gate that a memory output drives, on the same net, so that the shortest wire joins it to the gate.
#
# psi_macro_diodes creates the diodes that are missing and moves each existing one onto the net that
# its pin is on now (a repair may have put a buffer in front of the pin). It returns the nets that it
# changed, for the caller to route again, and leaves placement to the caller's detailed_placement.
# A diode keeps its name for the life of the database: antenna_<instance>_<pin>, with every character
# other than a letter or a digit made '_'.

proc psi_diode_name { iterm } {
  set name [[$iterm getInst] getName]_[[$iterm getMTerm] getName]
  return antenna_[regsub -all {[^A-Za-z0-9]} $name _]
}

# a diode's lower-left corner beside a pin: outside the memory's halo for a memory pin, on the load
# itself for a gate (the legalizer moves it to the nearest free sites), always inside the core
proc psi_diode_location { iterm diode } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pin [$iterm getBBox]
  set width [$diode getWidth]
  set height [$diode getHeight]
  set x [expr { ([$pin xMin] + [$pin xMax] - $width) / 2 }]
  set y [expr { ([$pin yMin] + [$pin yMax] - $height) / 2 }]
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    # the memory edge that the pin sits on
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu $::env(PSI_MACRO_HALO)]
    set edges [list \
      [list [expr { $y - [$box yMin] }] bottom] [list [expr { [$box yMax] - $y }] top] \
      [list [expr { $x - [$box xMin] }] left] [list [expr { [$box xMax] - $x }] right]]
    switch [lindex [lsort -integer -index 0 $edges] 0 1] {
      bottom { set y [expr { [$box yMin] - $halo - $height }] }
      top { set y [expr { [$box yMax] + $halo }] }
      left { set x [expr { [$box xMin] - $halo - $width }] }
      right { set x [expr { [$box xMax] + $halo }] }
    }
  }
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - $width) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - $height) }]
  return [list $x $y]
}

# the pins that need a diode: every memory input on a signal net, and every gate on a memory output's net
proc psi_diode_pins { } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      if { [$iterm isInputSignal] } {
        lappend pins $iterm
      } elseif { [$iterm isOutputSignal] } {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if { [$load isInputSignal] && ![$master isBlock] && [$master getType] != "CORE_ANTENNACELL" } {
            lappend pins $load
          }
        }
      }
    }
  }
  return $pins
}

proc psi_macro_diodes { } {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set created 0
  set moved 0
  set nets {}
  foreach iterm [psi_diode_pins] {
    set net [$iterm getNet]
    set name [psi_diode_name $iterm]
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      set inst [odb::dbInst_create $block $diode $name]
      lassign [psi_diode_location $iterm $diode] x y
      $inst setOrient R0
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      lappend nets $net
      incr created
      continue
    }
    set diode_pin [$inst findITerm A]
    set old [$diode_pin getNet]
    if { $old != $net } {
      if { $old != "NULL" } {
        $diode_pin disconnect
        lappend nets $old
      }
      $diode_pin connect $net
      lappend nets $net
      incr moved
    }
  }
  puts "memory diodes: $created created, $moved moved to their pin's net"
  return [lsort -unique $nets]
}

# every pin that needs a diode has its own on its net; the count of those without is returned
proc psi_macro_diodes_missing { } {
  set block [ord::get_db_block]
  set missing 0
  set pins [psi_diode_pins]
  foreach iterm $pins {
    set inst [$block findInst [psi_diode_name $iterm]]
    if { $inst == "NULL" || [[$inst findITerm A] getNet] != [$iterm getNet] } {
      puts "memory diode missing at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      incr missing
    }
  }
  puts "memory diodes: [expr { [llength $pins] - $missing }] of [llength $pins] pins have theirs"
  return $missing
}
