# placed database, with the flow's settings in the environment
read_db $::env(PSI_CHECK_ODB)
set block [ord::get_db_block]
set failures 0

proc check { passed message } {
  if { $passed } {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc um { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc box_um { box } {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# targets from the plan
set utilization_target 52.0
set utilization_tolerance 2.0
set macro_spacing 40.0
set flush_tolerance 0.5
set scan_chains 8
set chain_balance 0.05
set top_signal_layer Metal5

# outline
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set width [expr { $core_x1 - $core_x0 }]
set height [expr { $core_y1 - $core_y0 }]
check [expr { abs($width - $height) <= 0.1 * min($width, $height) }] \
  [format "core %.2f x %.2f um is square within 10%%" $width $height]

# utilization: cells without fill, and memories, over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![$master isFiller] && ![string match "sg13g2_decap*" [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set utilization [expr { 100.0 * ($cell_area + $macro_area) / ($width * $height) }]
check [expr { abs($utilization - $utilization_target) <= $utilization_tolerance }] \
  [format "utilization %.1f%% (cells %.0f um2, memories %.0f um2) within %.0f +- %.0f%%" \
    $utilization $cell_area $macro_area $utilization_target $utilization_tolerance]

# memories: planned edge, order, orientation by pin side, flush with the core
proc find_macro { name } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match "${name}\[./\]*" [$inst getName]] } {
      return $inst
    }
  }
  return ""
}

# side of the macro on which its signal pins lie
proc pin_side { inst } {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set sums {west 0 east 0 south 0 north 0}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "SIGNAL" } {
      continue
    }
    foreach {ok px py} [$iterm getAvgXY] {}
    set px [um $px]
    set py [um $py]
    dict incr sums west [expr { abs($px - $x0) < 1.0 }]
    dict incr sums east [expr { abs($px - $x1) < 1.0 }]
    dict incr sums south [expr { abs($py - $y0) < 1.0 }]
    dict incr sums north [expr { abs($py - $y1) < 1.0 }]
  }
  set best ""
  dict for { side count } $sums {
    if { $best == "" || $count > [dict get $sums $best] } {
      set best $side
    }
  }
  return $best
}

set plan {
  u_pm0 {north south} u_uw {north south}
  u_pm1 {south north} u_hl0 {south north}
  u_hl1 {east west} u_hl2 {east west} u_hl3 {east west}
}
set macros {}
dict for { name expected } $plan {
  lassign $expected edge pins
  set inst [find_macro $name]
  if { $inst == "" } {
    check 0 "memory $name exists"
    continue
  }
  dict set macros $name $inst
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  switch $edge {
    north { set gap [expr { $core_y1 - $y1 }] }
    south { set gap [expr { $y0 - $core_y0 }] }
    east { set gap [expr { $core_x1 - $x1 }] }
  }
  check [expr { abs($gap) <= $flush_tolerance && [$inst isFixed] }] \
    [format "%s fixed on the %s edge (%s at %.2f %.2f, %.2f um from the edge)" \
      $name $edge [$inst getOrient] $x0 $y0 $gap]
  set side [pin_side $inst]
  check [expr { $side == $pins }] "$name pins face $side, planned $pins"
}

proc macro_box { name } {
  return [box_um [[dict get $::macros $name] getBBox]]
}
if { [dict size $macros] == 7 } {
  check [expr { [lindex [macro_box u_pm0] 0] < [lindex [macro_box u_uw] 0] }] "north row u_pm0 west of u_uw"
  check [expr { [lindex [macro_box u_pm1] 0] < [lindex [macro_box u_hl0] 0] }] "south row u_pm1 west of u_hl0"
  check [expr { [lindex [macro_box u_hl1] 1] < [lindex [macro_box u_hl2] 1]
    && [lindex [macro_box u_hl2] 1] < [lindex [macro_box u_hl3] 1] }] "east column u_hl1, u_hl2, u_hl3 south to north"
}

# spacing between every pair of memories
set names [dict keys $macros]
set closest {}
foreach first $names {
  foreach second [lrange $names [expr { [lsearch $names $first] + 1 }] end] {
    lassign [macro_box $first] ax0 ay0 ax1 ay1
    lassign [macro_box $second] bx0 by0 bx1 by1
    set dx [expr { max(0.0, max($bx0 - $ax1, $ax0 - $bx1)) }]
    set dy [expr { max(0.0, max($by0 - $ay1, $ay0 - $by1)) }]
    set distance [expr { sqrt($dx * $dx + $dy * $dy) }]
    if { $closest == "" || $distance < [lindex $closest 0] } {
      set closest [list $distance $first $second]
    }
  }
}
if { $closest != "" } {
  check [expr { [lindex $closest 0] >= $macro_spacing - 0.01 }] [format "memories at least %.0f um apart (closest %s and %s, %.2f um)" \
    $macro_spacing [lindex $closest 1] [lindex $closest 2] [lindex $closest 0]]
}

# keep-outs: no row and no cell within the flow's halo around a memory
set halo $::env(PSI_MACRO_HALO)
check [expr { $halo > 0 }] "memory halo of $halo um in the flow's settings"
# cells are judged once legalized; global placement leaves them between rows
set row_origins {}
foreach row [$block getRows] {
  dict set row_origins [lindex [$row getOrigin] 1] 1
}
set legalized 1
foreach cell [$block getInsts] {
  if { ![[$cell getMaster] isBlock] && ![dict exists $row_origins [lindex [$cell getLocation] 1]] } {
    set legalized 0
    break
  }
}

set row_hits 0
set cell_hits 0
dict for { name inst } $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set kx0 [expr { $x0 - $halo }]
  set ky0 [expr { $y0 - $halo }]
  set kx1 [expr { $x1 + $halo }]
  set ky1 [expr { $y1 + $halo }]
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
    if { $rx0 < $kx1 - 0.01 && $rx1 > $kx0 + 0.01 && $ry0 < $ky1 - 0.01 && $ry1 > $ky0 + 0.01 } {
      incr row_hits
    }
  }
  if { !$legalized } {
    continue
  }
  foreach cell [$block getInsts] {
    if { [[$cell getMaster] isBlock] || ![$cell isPlaced] } {
      continue
    }
    lassign [box_um [$cell getBBox]] cx0 cy0 cx1 cy1
    if { $cx0 < $kx1 - 0.01 && $cx1 > $kx0 + 0.01 && $cy0 < $ky1 - 0.01 && $cy1 > $ky0 + 0.01 } {
      incr cell_hits
    }
  }
}
check [expr { $row_hits == 0 }] "no row within $halo um of a memory ($row_hits found)"
if { $legalized } {
  check [expr { $cell_hits == 0 }] "no cell within $halo um of a memory ($cell_hits found)"
} else {
  puts "note  cells not legalized yet, keep-outs judged by the rows"
}

# pins on their planned sides
proc pin_center { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" || [llength [$bterm getBPins]] == 0 } {
    return ""
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lassign [box_um $box] x0 y0 x1 y1
  return [list [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }] [[$box getTechLayer] getName]]
}

proc on_edge { name edge low high } {
  set center [pin_center $name]
  if { $center == "" } {
    return 0
  }
  lassign $center x y
  lassign $::die dx0 dy0 dx1 dy1
  switch $edge {
    west { return [expr { abs($x - $dx0) < 1.0 && $y > $low && $y < $high }] }
    east { return [expr { abs($x - $dx1) < 1.0 && $y > $low && $y < $high }] }
    south { return [expr { abs($y - $dy0) < 1.0 && $x > $low && $x < $high }] }
  }
}

if { [dict size $macros] == 7 } {
  set pixel_pins {pix_valid pix_packet pix_clk}
  for { set bit 0 } { $bit < 32 } { incr bit } {
    lappend pixel_pins "pix_data\[$bit\]"
  }
  set misplaced {}
  foreach name $pixel_pins {
    if { ![on_edge $name west [lindex [macro_box u_pm1] 3] [lindex [macro_box u_pm0] 1]] } {
      lappend misplaced $name
    }
  }
  check [expr { [llength $misplaced] == 0 }] "pixel port on the west edge between u_pm1 and u_pm0 ($misplaced)"

  set order_ok 1
  for { set bit 1 } { $bit < 32 } { incr bit } {
    set below [pin_center "pix_data\[[expr { $bit - 1 }]\]"]
    set above [pin_center "pix_data\[$bit\]"]
    if { $below == "" || $above == "" || [lindex $below 1] >= [lindex $above 1] } {
      set order_ok 0
    }
  }
  check $order_ok "pix_data in pad order, bit 0 at the south end"

  set span_low [lindex [pin_center "pix_data\[0\]"] 1]
  set span_high [lindex [pin_center "pix_data\[31\]"] 1]
  set third [expr { ($span_high - $span_low) / 3.0 }]
  set outside {}
  foreach name {pix_clk pix_valid pix_packet} {
    set y [lindex [pin_center $name] 1]
    if { $y == "" || $y < $span_low + $third || $y > $span_high - $third } {
      lappend outside $name
    }
  }
  check [expr { [llength $outside] == 0 }] "pix_clk, pix_valid and pix_packet in the middle third of the pixel port ($outside)"

  set misplaced {}
  foreach name {res_data[0] res_data[1] res_data[2] res_data[3] res_data[4] res_data[5] res_data[6] res_data[7]
    res_valid res_clk res_ready} {
    if { ![on_edge $name east [lindex [macro_box u_hl3] 3] [lindex [macro_box u_uw] 1]] } {
      lappend misplaced $name
    }
  }
  check [expr { [llength $misplaced] == 0 }] "result port on the east edge between u_hl3 and u_uw ($misplaced)"

  set misplaced {}
  foreach name {core_clk rst_n scan_en test_mode} {
    if { ![on_edge $name south [lindex [macro_box u_pm1] 2] [lindex [macro_box u_hl0] 0]] } {
      lappend misplaced $name
    }
  }
  check [expr { [llength $misplaced] == 0 }] "core_clk, rst_n, scan_en and test_mode on the south edge between u_pm1 and u_hl0 ($misplaced)"
}

# routing layers: signals on Metal1 to Metal5, pins included
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set min_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
check [expr { $min_level >= 1 && $max_level <= $top_level }] \
  "signal routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) within Metal1 to $top_signal_layer"
set high_pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "SIGNAL" } {
    continue
  }
  set center [pin_center [$bterm getName]]
  if { $center == "" || [[$tech findLayer [lindex $center 2]] getRoutingLevel] > $top_level } {
    lappend high_pins [$bterm getName]
  }
}
check [expr { [llength $high_pins] == 0 }] "signal pins placed on Metal1 to $top_signal_layer ($high_pins)"
# routed databases only; the shapes are walked path by path, since this build's Tcl has no list of them
set high_wires 0
set path_itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" || [$net getWire] == "NULL" } {
    continue
  }
  $path_itr begin [$net getWire]
  while { [$path_itr getNextPath $path] } {
    while { [$path_itr getNextShape $path_shape] } {
      if { ![[$path_shape cget -shape] isVia] && [[$path_shape cget -layer] getRoutingLevel] > $top_level } {
        incr high_wires
      }
    }
  }
}
check [expr { $high_wires == 0 }] "no signal wire above $top_signal_layer ($high_wires found)"

# scan chains, traced from each result multiplexer back to its pixel input
check [expr { $::env(PSI_SCAN_CHAINS) == $scan_chains }] "flow stitches $::env(PSI_SCAN_CHAINS) scan chains, planned $scan_chains"

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc through_buffers { net } {
  while { true } {
    set source [driver $net]
    set master [expr { $source == "" ? "" : [[[$source getInst] getMaster] getName] }]
    if { ![string match "sg13g2_buf_*" $master] && ![string match "sg13g2_dlygate*" $master] } {
      return [list $net $source]
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] != "NULL" } {
    incr scan_flops
  }
}
set lengths {}
set stitched 0
set chain_errors {}
for { set chain 0 } { $chain < $scan_chains } { incr chain } {
  lassign [through_buffers [[$block findBTerm "res_data\[$chain\]"] getNet]] net source
  set mux [expr { $source == "" ? "" : [$source getInst] }]
  if { $mux == "" || ![string match "*u_res_data_mux*" [$mux getName]] } {
    lappend chain_errors "res_data\[$chain\] not driven by a result multiplexer"
    continue
  }
  lassign [through_buffers [[$mux findITerm A1] getNet]] net source
  if { $source == "" || [[[$source getInst] getMaster] findMTerm SCD] == "NULL" } {
    lappend lengths 0
    continue
  }
  incr stitched
  if { [string match "*stage1_q*" [[$source getInst] getName]] } {
    lappend chain_errors "chain $chain ends on synchroniser stage [[$source getInst] getName]"
  }
  set length 0
  while { $source != "" && [[[$source getInst] getMaster] findMTerm SCD] != "NULL" } {
    incr length
    if { $length > $scan_flops } {
      lappend chain_errors "chain $chain loops"
      break
    }
    set flop [$source getInst]
    if { [[$flop findITerm SCE] getNet] == "NULL" } {
      lappend chain_errors "[$flop getName] has no scan enable"
    }
    lassign [through_buffers [[$flop findITerm SCD] getNet]] net source
  }
  set origin [lindex [through_buffers $net] 0]
  set port [expr { [llength [$origin getBTerms]] ? [[lindex [$origin getBTerms] 0] getName] : "" }]
  if { $port != "pix_data\[$chain\]" } {
    lappend chain_errors "chain $chain starts at '$port', planned pix_data\[$chain\]"
  }
  lappend lengths $length
}

if { $stitched == 0 && [llength $chain_errors] == 0 } {
  puts "note  scan chains not stitched yet, $scan_flops scan flip-flops"
} else {
  check [expr { $stitched == $scan_chains }] "$stitched of $scan_chains scan chains stitched, lengths $lengths"
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  check [expr { $longest > 0 && ($longest - $shortest) <= $chain_balance * $longest }] \
    "scan chain lengths $shortest to $longest within [expr { round($chain_balance * 100) }]% of each other"
  set total [tcl::mathop::+ {*}$lengths]
  check [expr { $total == $scan_flops }] "every one of $scan_flops scan flip-flops in a chain ($total)"
  foreach error $chain_errors {
    check 0 $error
  }
}

if { $failures } {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
