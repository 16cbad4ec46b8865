# antenna diodes on the partition's nets
# The partition's abstract carries no antenna areas, so neither the router nor check_antennas sees the gates
# behind its inputs. A diode goes beside each partition input and beside each pad input that the partition drives.
set block [ord::get_db_block]
set core_inst [$block findInst u_core]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core_box [$block getCoreArea]
set partition [$core_inst getBBox]
set clearance [ord::microns_to_dbu 6.0]
set diode_width [$diode getWidth]
set diode_height [$diode getHeight]

proc add_diode { block diode name net x y } {
  set inst [odb::dbInst_create $block $diode $name]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

# the point of the core area nearest a pad pin, less one diode
proc nearest_core_point { core_box box width height } {
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set x [expr { min(max($x, [$core_box xMin]), [$core_box xMax] - $width) }]
  set y [expr { min(max($y, [$core_box yMin]), [$core_box yMax] - $height) }]
  return [list $x $y]
}

set count 0
foreach iterm [$core_inst getITerms] {
  set net [$iterm getNet]
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set pin [$iterm getBBox]
  set name antenna_[regsub -all {\[(\d+)\]} [[$iterm getMTerm] getName] {_\1}]

  # partition input, diode outside the partition edge next to the pin
  if { [$iterm isInputSignal] } {
    set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    set y [expr { ([$pin yMin] + [$pin yMax] - $diode_height) / 2 }]
    if { [$pin xMin] <= [$partition xMin] } {
      set x [expr { [$partition xMin] - $clearance - $diode_width }]
    } elseif { [$pin xMax] >= [$partition xMax] } {
      set x [expr { [$partition xMax] + $clearance }]
    } elseif { [$pin yMin] <= [$partition yMin] } {
      set y [expr { [$partition yMin] - $clearance - $diode_height }]
    } else {
      set y [expr { [$partition yMax] + $clearance }]
    }
    add_diode $block $diode $name $net $x $y
    incr count
    continue
  }

  # partition output, diode at the core edge next to each pad input that it drives
  foreach load [$net getITerms] {
    if { $load == $iterm || ![$load isInputSignal] } {
      continue
    }
    lassign [nearest_core_point $core_box [$load getBBox] $diode_width $diode_height] x y
    add_diode $block $diode ${name}_[[$load getInst] getName] $net $x $y
    incr count
  }
}
puts "antenna: $count diodes on the partition's nets"

global_connect
detailed_placement
check_placement -verbose
