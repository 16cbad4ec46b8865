# Matched routes from the partition's result pins to their pads.
# The result pads span about 1 mm of the east edge and the pins 80 um, so direct routes would differ by
# some 800 um. Each route runs east on Metal3, down a Metal4 column to a turning row, east, up a second
# column to its pad's row and east into the pad, and the turning row gives every route the same length.
# The routes are special wiring while the router runs, so that it keeps clear of them, and ordinary
# wiring after it.

proc dbu { microns } {
  return [ord::microns_to_dbu $microns]
}

proc snap { value pitch } {
  return [expr { round(double($value) / $pitch) * $pitch }]
}

proc centre_y { box } {
  return [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# result outputs of the partition, each with the pad input and the antenna diode on its net
proc result_nets { } {
  set block [ord::get_db_block]
  set nets {}
  foreach iterm [[$block findInst u_core] getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set net [$iterm getNet]
    set pad NULL
    set diode NULL
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if { [$master isPad] } {
        set pad $load
      } elseif { [$master getName] == "sg13g2_antennanp" } {
        set diode $load
      }
    }
    if { $pad == "NULL" || $diode == "NULL" } {
      utl::error FLW 201 "net [$net getName] has no pad or no antenna diode"
    }
    lappend nets [list $net $iterm $pad $diode]
  }
  return $nets
}

# one route a net: points in dbu, the turning row and the two columns
proc plan_result_routes { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set partition [[$block findInst u_core] getBBox]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set x_pitch [dbu 0.48]
  set y_pitch [dbu 0.42]
  set clear [dbu 0.84]

  # the Metal3 row into each pad keeps two tracks clear of the rail vias under the core ring
  set plans {}
  foreach item [result_nets] {
    lassign $item net pin pad diode
    set pin_box [$pin getBBox]
    set pad_box [$pad getBBox]
    if { [$pin_box xMax] != [$partition xMax] || [$pad_box xMin] <= [$core xMax] } {
      utl::error FLW 202 "[$net getName] does not run from the partition's east edge to an east pad"
    }
    set pad_y {}
    foreach step {0 1 -1 2 -2 3 -3} {
      set y [expr { [snap [centre_y $pad_box] $y_pitch] + $step * $y_pitch }]
      set rail_offset [expr { ($y - [$core yMin]) % $row_height }]
      if { $rail_offset >= $clear && $row_height - $rail_offset >= $clear } {
        set pad_y $y
        break
      }
    }
    if { $pad_y == {} } {
      utl::error FLW 203 "no Metal3 track into pad [[$pad getInst] getName] clear of the rails"
    }
    # the wire ends 0.2 um inside the pad, on its 0.29 um deep Metal3 pin
    lappend plans [dict create net $net diode $diode \
      pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }] pin_y [centre_y $pin_box] \
      pad_x [expr { [$pad_box xMin] + [dbu 0.1] }] pad_y $pad_y]
  }

  # common vertical length, 5 um beyond the longest direct drop at each end
  set vertical 0
  foreach plan $plans {
    set vertical [expr { max($vertical, abs([dict get $plan pin_y] - [dict get $plan pad_y])) }]
  }
  set vertical [expr { $vertical + [dbu 10.0] }]

  # turning rows and columns, the first column of every route west of all the second ones
  set count [llength $plans]
  set first_column [expr { (([$partition xMax] + [dbu 2.0]) / $x_pitch + 1) * $x_pitch }]
  set column_pitch [expr { 3 * $x_pitch }]
  for { set index 0 } { $index < $count } { incr index } {
    set plan [lindex $plans $index]
    dict set plan turn [snap [expr { ([dict get $plan pin_y] + [dict get $plan pad_y] - $vertical) / 2 }] $y_pitch]
    dict set plan column_a [expr { $first_column + $index * $column_pitch }]
    dict set plan column_b [expr { $first_column + ($count + $index) * $column_pitch }]
    lset plans $index $plan
  }

  # a turning row that would run beside another route's Metal3 moves down by two tracks
  set moved 1
  while { $moved } {
    set moved 0
    for { set index 0 } { $index < $count } { incr index } {
      set plan [lindex $plans $index]
      foreach other $plans {
        if { [dict get $other net] == [dict get $plan net] } {
          continue
        }
        foreach {y low high} [metal3_segments $other] {
          if { abs($y - [dict get $plan turn]) < $clear && $high >= [dict get $plan column_a] \
              && $low <= [dict get $plan column_b] } {
            dict incr plan turn [expr { -2 * $y_pitch }]
            lset plans $index $plan
            set moved 1
          }
        }
      }
    }
  }
  return $plans
}

# Metal3 runs of a route as y, west end, east end
proc metal3_segments { plan } {
  dict with plan {
    return [list $pin_y $pin_x $column_a $turn $column_a $column_b $pad_y $column_b $pad_x]
  }
}

proc row_at { x y } {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
      return $row
    }
  }
  return NULL
}

# antenna diode at the core edge beside the pad's row; its upper Metal1 pin pad, 0.68 um and 2.38 um
# from the cell origin, is joined to the route by a Metal2 jog at least 0.6 um long for the minimum area
proc place_result_diode { plan } {
  set block [ord::get_db_block]
  set diode [[dict get $plan diode] getInst]
  set master [$diode getMaster]
  set x [expr { [[$block getCoreArea] xMax] - [$master getWidth] }]
  set pad_y [dict get $plan pad_y]
  foreach offset [list 0 [expr { -[$master getHeight] }] [$master getHeight]] {
    set row [row_at $x [expr { $pad_y + $offset }]]
    if { $row == "NULL" } {
      continue
    }
    set y [[$row getBBox] yMin]
    if { [$row getOrient] == "MX" } {
      set pin_y [expr { $y + [$master getHeight] - [dbu 2.38] }]
    } else {
      set pin_y [expr { $y + [dbu 2.38] }]
    }
    if { abs($pin_y - $pad_y) >= [dbu 0.6] } {
      $diode setOrient [$row getOrient]
      $diode setLocation $x $y
      $diode setPlacementStatus FIRM
      return [list [expr { $x + [dbu 0.68] }] $pin_y]
    }
  }
  utl::error FLW 204 "no row for the antenna diode of [[dict get $plan net] getName]"
}

# a route as paths of points and vias: the trunk from pin to pad, and the branch down to the diode
proc route_paths { plan } {
  dict with plan {
    set trunk [list Metal3 $pin_x $pin_y $column_a $pin_y Via3_XY $column_a $turn Via3_XY \
      $column_b $turn Via3_XY $column_b $pad_y Via3_XY $diode_x $pad_y $pad_x $pad_y]
    set branch [list Metal3 $diode_x $pad_y Via2_YX $diode_x $diode_y Via1_XY]
  }
  return [list $trunk $branch]
}

# special wiring: each segment a box of the layer's width, extended by half the width at its ends
proc draw_special { plan } {
  set tech [[ord::get_db] getTech]
  set net [dict get $plan net]
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  foreach path [route_paths $plan] {
    set layer [$tech findLayer [lindex $path 0]]
    set points [lrange $path 1 end]
    set x [lindex $points 0]
    set y [lindex $points 1]
    set points [lrange $points 2 end]
    while { [llength $points] > 0 } {
      set item [lindex $points 0]
      if { [string is integer -strict $item] } {
        lassign $points next_x next_y
        set half [expr { [$layer getWidth] / 2 }]
        odb::dbSBox_create $swire $layer [expr { min($x, $next_x) - $half }] [expr { min($y, $next_y) - $half }] \
          [expr { max($x, $next_x) + $half }] [expr { max($y, $next_y) + $half }] NONE
        set x $next_x
        set y $next_y
        set points [lrange $points 2 end]
      } else {
        set via [$tech findVia $item]
        odb::dbSBox_create $swire $via $x $y NONE
        if { [[$via getTopLayer] getName] == [$layer getName] } {
          set layer [$via getBottomLayer]
        } else {
          set layer [$via getTopLayer]
        }
        set points [lrange $points 1 end]
      }
    }
  }
}

# ordinary wiring of the same shapes, the branch starting at the trunk's junction above the diode
proc draw_wire { plan } {
  set tech [[ord::get_db] getTech]
  set net [dict get $plan net]
  $net destroySWires
  $net clearSpecial
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junction {}
  foreach path [route_paths $plan] {
    set points [lrange $path 1 end]
    if { $junction == {} } {
      $encoder newPath [$tech findLayer [lindex $path 0]] ROUTED
    } else {
      $encoder newPath $junction
      set points [lrange $points 2 end]
    }
    while { [llength $points] > 0 } {
      set item [lindex $points 0]
      if { [string is integer -strict $item] } {
        set id [$encoder addPoint [lindex $points 0] [lindex $points 1]]
        if { [lindex $points 0] == [dict get $plan diode_x] && [lindex $points 1] == [dict get $plan pad_y] } {
          set junction $id
        }
        set points [lrange $points 2 end]
      } else {
        $encoder addTechVia [$tech findVia $item]
        set points [lrange $points 1 end]
      }
    }
  }
  $encoder end
}

proc result_routes { mode } {
  set plans {}
  foreach plan [plan_result_routes] {
    lassign [place_result_diode $plan] diode_x diode_y
    dict set plan diode_x $diode_x
    dict set plan diode_y $diode_y
    lappend plans $plan
  }
  if { $mode == "special" } {
    check_placement -verbose
  }
  foreach plan $plans {
    if { $mode == "special" } {
      draw_special $plan
    } else {
      draw_wire $plan
    }
  }
}
