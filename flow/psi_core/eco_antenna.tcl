# memory inputs near the antenna limit on the routed partition
# The router's antenna check counts the routed metal on a memory pin's side of the net, layer by layer,
# but not the memory's own metal behind the pin, which the memory's LEF gives as ANTENNAMAXAREACAR. A
# pin that a route passes through on its way to other loads can collect a long wire of the pin's own
# metal before that wire joins the pin's diode or driver on a higher metal: in the first layout with
# the diodes, u_hl2's A_BIST_DIN[11] carried 199 um of Metal2 along the memory's halo, ratio 198 by
# the router's check and 208 in the GDS with the memory's metal, against 200. Each memory input whose
# ratio, the router's worst unprotected one plus the memory's own, exceeds PSI_MEMORY_ANTENNA_SHARE
# percent of the limit gets a buffer beside its diode that drives only the pin and the diode, and the
# nets are routed again; up to three such rounds, each checked again.

# the memory's own antenna ratio behind each input, by master and pin, from the memories' LEFs
proc psi_memory_own_ratios { } {
  set ratios [dict create]
  foreach lef $::env(ADDITIONAL_LEFS) {
    set macro ""
    set pin ""
    set file [open $lef]
    while { [gets $file line] >= 0 } {
      if { [regexp {^\s*MACRO\s+(\S+)} $line -> macro] } {
        continue
      }
      if { [regexp {^\s*PIN\s+(\S+)} $line -> pin] } {
        continue
      }
      if { $macro != "" && $pin != "" && [regexp {ANTENNAMAXAREACAR\s+([0-9.eE+-]+)} $line -> ratio] } {
        set key $macro/$pin
        if { ![dict exists $ratios $key] || [dict get $ratios $key] < $ratio } {
          dict set ratios $key $ratio
        }
      }
    }
    close $file
  }
  return $ratios
}

# share of the limit that each memory input reaches: the router's worst cumulative metal ratio on a layer
# where the pin is not protected, plus the memory's own ratio, over that layer's limit
proc psi_memory_antenna_shares { own } {
  set report $::env(RESULTS_DIR)/eco_memory_antenna.rpt
  set quiet $::env(RESULTS_DIR)/eco_memory_antenna.log
  set shares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      set mterm [[$iterm getMTerm] getName]
      set pin [$inst getName]/$mterm
      set inside [expr { [dict exists $own $master/$mterm] ? [dict get $own $master/$mterm] : 0.0 }]
      file delete $report
      tee -quiet -file $quiet [list check_antennas -net [$net getName] -verbose -report_file $report]
      set file [open $report]
      set text [read $file]
      close $file
      set share 0.0
      set this_pin 0
      set found 0
      set layer ""
      set ratio ""
      foreach line [split $text "\n"] {
        if { [regexp {^\s*Pin:\s+(\S+)} $line -> name] } {
          set this_pin [expr { $name eq $pin }]
          set found [expr { $found || $this_pin }]
        } elseif { !$this_pin } {
          continue
        } elseif { [regexp {^\s*Layer:\s+(\S+)} $line -> layer] } {
          set ratio ""
        } elseif { [regexp {^\s*Cumulative area ratio:\s+(\S+)} $line -> value] } {
          if { $ratio eq "" } {
            set ratio $value
          }
        } elseif { [regexp {^\s*Required ratio:\s+(\S+) \(Cumulative area\)} $line -> limit] } {
          # a protected layer has the diode's limit, far above the plain one
          if { [string match Metal* $layer] && $limit > 0 && $limit < 1000 } {
            set share [expr { max($share, ($ratio + $inside) / $limit) }]
          }
        }
      }
      if { !$found } {
        utl::error FLW 311 "the antenna report of net [$net getName] has no pin $pin"
      }
      lappend shares [list $share $iterm]
    }
  }
  return [lsort -real -decreasing -index 0 $shares]
}

set block [ord::get_db_block]
set own [psi_memory_own_ratios]
set share_limit [expr { $::env(PSI_MEMORY_ANTENNA_SHARE) / 100.0 }]
for { set round 0 } { 1 } { incr round } {
  set shares [psi_memory_antenna_shares $own]
  lassign [lindex $shares 0] worst worst_pin
  puts [format "memory antenna after %d rounds: worst %.1f%% of the limit at %s/%s" $round [expr { 100 * $worst }] \
    [[$worst_pin getInst] getName] [[$worst_pin getMTerm] getName]]
  set pins {}
  foreach entry $shares {
    lassign $entry share iterm
    if { $share > $share_limit } {
      lappend pins $iterm
      puts [format "memory antenna: %s/%s at %.1f%% of the limit" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [expr { 100 * $share }]]
    }
  }
  if { ![llength $pins] || $round == 3 } {
    break
  }

  global_route -start_incremental -allow_congestion
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set nets {}
  foreach iterm $pins {
    set name [psi_diode_name $iterm]
    set diode [$block findInst $name]
    set net [$iterm getNet]
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    lassign [$diode getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set loads [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] [get_pins $name/A]]
    set tag [regsub -all {[^A-Za-z0-9]} [[$iterm getInst] getName]_[[$iterm getMTerm] getName] _]
    insert_buffer -load_pins $loads -buffer_cell sg13g2_buf_2 -location $location \
      -buffer_name antenna_buffer_$tag -net_name antenna_net_$tag
    lappend nets $net [$iterm getNet]
  }
  # the buffers are placed around the routed cells, which stay where they are
  set added {}
  foreach inst [$block getInsts] {
    if { ![dict exists $before [$inst getName]] } {
      lappend added $inst
    } elseif { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
  }
  global_connect
  foreach inst $added {
    set_dont_touch [get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
        lappend nets [$iterm getNet]
      }
    }
  }
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "memory antenna: [llength $added] buffers added in round [expr { $round + 1 }]"
  global_route -end_incremental -allow_congestion
  detailed_route {*}$::all_args
  for { set repair 0 } { $repair < 3 && [check_antennas] } { incr repair } {
    repair_antennas
    detailed_route {*}$::all_args
  }
}
