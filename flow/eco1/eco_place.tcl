# release 1.1 logic change, placed in the routed partition of release 1.0
# Derived by hand from the frozen netlist: synthesis folded both threshold compares of psi_peak into
# the rising term (the a22oi that feeds the enable multiplexer of u_peak.previous_rising), so no net of
# either compare survives. An amplitude equal to the threshold is added beside it instead:
#   rising' = rising | (equal & above_left)
#   equal = load_setting ? (amp == threshold) : (amp == line_threshold)
#   above_left = first_slot ? (amp != -32768) : (amp > previous_amp)
# amp > threshold implies amp != -32768, which synthesis used to drop the pixel 0 term from rising;
# amp == threshold does not, so that term comes back for the equal case.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_0_start.sdc

set block [ord::get_db_block]
set db [ord::get_db]

# nets of the frozen netlist that the change reads, with the cell and pin that drive each
# threshold bit 8 resets to 1, so its flip-flop holds the inverse
set anchors {
  rising      _38659_   _80427_ Y
  not_first   _17735_   _56767_ Y
  not_greater _17866_   _56899_ Y
  load        _38591_   _80359_ Y
  threshold_8_n _00236_ {u_cfg.threshold\[8\]$_DFFE_PN1P_} Q
}
foreach {role net_name driver pin} $anchors {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    error "anchor $role: net $net_name not found"
  }
  set found 0
  foreach iterm [$net getITerms] {
    if { [[$iterm getInst] getName] == $driver && [[$iterm getMTerm] getName] == $pin } {
      set found 1
    }
  }
  if { !$found } {
    error "anchor $role: net $net_name is not driven by $driver/$pin"
  }
  set anchor($role) $net
}
set enable_mux [$block findInst _80428_]
if { $enable_mux == "NULL" || [[[$enable_mux findITerm A0] getNet] getName] != "_38659_" } {
  error "anchor: _80428_/A0 does not read the rising term"
}

proc bit_net { base index } {
  set net [[ord::get_db_block] findNet "$base\\\[$index\\\]"]
  if { $net == "NULL" } {
    error "net $base\[$index\] not found"
  }
  return $net
}

# new nets take a suffix, since a net named as an instance makes the parasitics' pins ambiguous
proc net_of { name } {
  set block [ord::get_db_block]
  set net [$block findNet ${name}_net]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block ${name}_net]
  }
  return $net
}

set added {}
proc add_cell { name master connections } {
  global added
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach {pin net} $connections {
    if { ![string match "*_p_odb__dbNet" $net] } {
      set net [net_of $net]
    }
    [$inst findITerm $pin] connect $net
  }
  lappend added $inst
  return $inst
}

# global routes of the start, so that only the nets changed below are routed again
source $::env(FASTROUTE_TCL)
global_route -start_incremental -allow_congestion

# the amplitude's flip-flops drive up to seven loads already, and the kit's fanout limit is eight, so
# the new loads of each bit hang behind a buffer of their own
for { set bit 0 } { $bit < 16 } { incr bit } {
  add_cell eco1_amp_$bit sg13g2_buf_2 [list A [bit_net fi_amp $bit] X eco1_amp_$bit]
}

# equal compares against the new setting and the line's threshold
foreach side {new line} {
  for { set bit 0 } { $bit < 16 } { incr bit } {
    set amp eco1_amp_$bit
    if { $side == "line" } {
      add_cell eco1_${side}_equal_$bit sg13g2_xnor2_1 [list A $amp B [bit_net u_peak.line_threshold $bit] Y eco1_${side}_equal_$bit]
    } elseif { $bit == 8 } {
      add_cell eco1_${side}_equal_$bit sg13g2_xor2_1 [list A $amp B $anchor(threshold_8_n) X eco1_${side}_equal_$bit]
    } else {
      add_cell eco1_${side}_equal_$bit sg13g2_xnor2_1 [list A $amp B [bit_net threshold $bit] Y eco1_${side}_equal_$bit]
    }
  }
  for { set group 0 } { $group < 4 } { incr group } {
    set first [expr { 4 * $group }]
    add_cell eco1_${side}_equal_group_$group sg13g2_and4_1 [list \
      A eco1_${side}_equal_$first B eco1_${side}_equal_[expr { $first + 1 }] \
      C eco1_${side}_equal_[expr { $first + 2 }] D eco1_${side}_equal_[expr { $first + 3 }] \
      X eco1_${side}_equal_group_$group]
  }
  add_cell eco1_${side}_equal sg13g2_and4_1 [list A eco1_${side}_equal_group_0 B eco1_${side}_equal_group_1 \
    C eco1_${side}_equal_group_2 D eco1_${side}_equal_group_3 X eco1_${side}_equal]
}
add_cell eco1_equal sg13g2_mux2_1 [list A0 eco1_line_equal A1 eco1_new_equal S $anchor(load) X eco1_equal]

# amplitude at the left edge's value, which is never above the left neighbour of pixel 0
add_cell eco1_low_zero_0 sg13g2_nor4_1 [list A eco1_amp_0 B eco1_amp_1 C eco1_amp_2 D eco1_amp_3 Y eco1_low_zero_0]
add_cell eco1_low_zero_1 sg13g2_nor4_1 [list A eco1_amp_4 B eco1_amp_5 C eco1_amp_6 D eco1_amp_7 Y eco1_low_zero_1]
add_cell eco1_low_zero_2 sg13g2_nor4_1 [list A eco1_amp_8 B eco1_amp_9 C eco1_amp_10 D eco1_amp_11 Y eco1_low_zero_2]
add_cell eco1_low_zero_3 sg13g2_nor3_1 [list A eco1_amp_12 B eco1_amp_13 C eco1_amp_14 Y eco1_low_zero_3]
add_cell eco1_low_zero sg13g2_and4_1 [list A eco1_low_zero_0 B eco1_low_zero_1 C eco1_low_zero_2 D eco1_low_zero_3 X eco1_low_zero]
add_cell eco1_amp_minimum sg13g2_and2_1 [list A eco1_low_zero B eco1_amp_15 X eco1_amp_minimum]

# not above the left neighbour, then the equal term of rising
add_cell eco1_not_above_left sg13g2_mux2_1 [list A0 eco1_amp_minimum A1 $anchor(not_greater) S $anchor(not_first) X eco1_not_above_left]
add_cell eco1_rising_equal sg13g2_nor2b_1 [list A eco1_not_above_left B_N eco1_equal Y eco1_rising_equal]
add_cell eco1_rising sg13g2_or2_1 [list A $anchor(rising) B eco1_rising_equal X eco1_rising]
[$enable_mux findITerm A0] disconnect
[$enable_mux findITerm A0] connect [net_of eco1_rising]
puts "eco: [llength $added] cells added"

# each new cell starts at the centre of the start cells that it connects to, or of the new cells
# placed before it
set placed [dict create]
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [lsearch {POWER GROUND} [$net getSigType]] >= 0 } {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst == $inst } {
        continue
      }
      if { [lsearch $added $other_inst] < 0 || [dict exists $placed [$other_inst getName]] } {
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if { [llength $xs] == 0 } {
    error "eco: no placed neighbour for [$inst getName]"
  }
  set x [expr { int([tcl::mathop::+ {*}$xs] / [llength $xs]) }]
  set y [expr { int([tcl::mathop::+ {*}$ys] / [llength $ys]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set placed [$inst getName] [list $x $y]
}

# filler cells within the halo of each new cell make room, and the gaps are filled again after placement
set halo [ord::microns_to_dbu $::env(PSI_ECO_FILL_HALO)]
set xs {}
set ys {}
dict for {name location} $placed {
  lappend xs [lindex $location 0]
  lappend ys [lindex $location 1]
}
set left [expr { [tcl::mathfunc::min {*}$xs] - $halo }]
set right [expr { [tcl::mathfunc::max {*}$xs] + $halo }]
set bottom [expr { [tcl::mathfunc::min {*}$ys] - $halo }]
set top [expr { [tcl::mathfunc::max {*}$ys] + $halo }]
set doomed {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isFiller] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $bottom || [$box yMin] >= $top } {
    continue
  }
  dict for {name location} $placed {
    lassign $location x y
    if { [$box xMax] > $x - $halo && [$box xMin] < $x + $halo && [$box yMax] > $y - $halo && [$box yMin] < $y + $halo } {
      lappend doomed $inst
      break
    }
  }
}
foreach inst $doomed {
  odb::dbInst_destroy $inst
}
set removed_fill [llength $doomed]
puts "eco: $removed_fill filler cells removed"

# start cells stay where they are
set locked {}
foreach inst [$block getInsts] {
  if { [lsearch $added $inst] < 0 && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement
filler_placement -prefix ECO1_FILL_ $::env(FILL_CELLS)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# nets of the new cells are routed again
set rerouted {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [lsearch {POWER GROUND} [$net getSigType]] >= 0 || [lsearch $rerouted $net] >= 0 } {
      continue
    }
    lappend rerouted $net
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}
puts "eco: [llength $rerouted] nets to route"
global_route -end_incremental -allow_congestion

set file [open $::env(RESULTS_DIR)/eco_nets.txt w]
foreach net $rerouted {
  puts $file [$net getName]
}
close $file
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_place.odb
