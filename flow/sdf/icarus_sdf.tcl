# Icarus 13 reads SDF with these limits, so its copies of the SDF are cut to fit.
# It rejects a bit of a bus in an IOPATH and stops reading the file, so the bit paths of the
# macros' A_DOUT become one path of the bus.
# It ignores COND with a warning, so each conditional path is folded into the plain path between
# the same pins. A folded path has the least minimum and the greatest maximum of its parts, so that
# the fast corner's run takes the quickest arc and the slow corner's run the slowest.
# It ignores TIMINGCHECK with a warning and has no timing checks, so these are left out and counted.
# It splits instance paths at escaped dots, so those become underscores as in icarus_netlist.tcl,
# and a macro goes under its wrapper's name as there, its wires ending at the wrapper's ports.
# It cannot put a wire across a module boundary, so a wire between the levels ends at the
# partition's port, on the side of its loads, with the whole delay.
# It cannot put a wire on the inout pin of a pad either. Those wires join the pads to the chip's
# ports, and the bench drives and samples the ports itself, so they are left out. The input wires
# carry the delay of the board's driving cell, the output wires none.
# One file is written for each level, to be annotated in the scope of its instance.
# usage: tclsh icarus_sdf.tcl SDF CORE_NETLIST CHIP_SDF CORE_SDF
lassign $argv sdf_file core_netlist chip_file core_file
set scope u_core/

proc fail {message} {
  puts "Error: $message"
  exit 1
}

# the least minimum and the greatest maximum of two lists of delays, rise and fall alike
proc widen {first second} {
  if {[llength $first] != [llength $second]} {
    fail "paths with [llength $first] and [llength $second] delays cannot be joined"
  }
  set result {}
  foreach one $first other $second {
    if {$one eq ""} {
      lappend result $other
      continue
    }
    if {$other eq ""} {
      lappend result $one
      continue
    }
    lassign [split $one :] low - high
    lassign [split $other :] other_low - other_high
    lappend result "[expr {min($low, $other_low)}]::[expr {max($high, $other_high)}]"
  }
  return $result
}

proc write_cell {channel type instance body} {
  puts $channel " (CELL"
  puts $channel "  (CELLTYPE \"$type\")"
  puts $channel "  (INSTANCE $instance)"
  foreach line $body {
    puts $channel $line
  }
  puts $channel " )"
}

# macros under their wrappers' names in the netlist
set scope_names {}
set channel [open $core_netlist]
set leaves [dict create]
set instances {}
set module ""
while {[gets $channel line] >= 0} {
  if {[regexp {^module\s+(\w+)_scope\s} $line -> module]} {
    continue
  }
  if {$module ne "" && [regexp "^\\s+$module\\s+(\\w+)\\s*\\(" $line -> leaf]} {
    dict set leaves $module $leaf
    set module ""
    continue
  }
  if {[regexp {^\s+(\w+)_scope\s+(\w+)\s*\(} $line -> type name]} {
    lappend instances $type $name
  }
}
close $channel
foreach {type name} $instances {
  set leaf [dict get $leaves $type]
  lappend scope_names "$name\\.$leaf/" "$name/" "$name\\.$leaf)" "$name/$leaf)"
}

set input [open $sdf_file]
set header {}
while {[gets $input line] >= 0 && $line ne " (CELL"} {
  lappend header $line
}
if {$line ne " (CELL"} {
  fail "$sdf_file holds no cell"
}

set chip [open $chip_file w]
set core [open $core_file w]
foreach entry $header {
  puts $chip $entry
  puts $core [string map {"(DESIGN \"psi_chip\")" "(DESIGN \"psi_core\")"} $entry]
}

set counts [dict create chip_cells 0 core_cells 0 conditions 0 checks 0 bits 0 crossings 0 board 0]
set wires {}

while {$line eq " (CELL"} {
  set type ""
  set instance ""
  set body {}
  set paths [dict create]
  set in_checks 0
  set in_condition 0
  while {[gets $input line] >= 0 && $line ne " )"} {
    set line [string map {\\. _} [string map $scope_names $line]]
    if {[regexp {^  \(CELLTYPE "(.*)"\)$} $line -> type]} {
      continue
    }
    if {[regexp {^  \(INSTANCE ?(.*)\)$} $line -> instance]} {
      continue
    }

    # timing checks
    if {$line eq "  (TIMINGCHECK"} {
      set in_checks 1
      continue
    }
    if {$in_checks} {
      if {$line eq "  )"} {
        set in_checks 0
      } else {
        dict incr counts checks
      }
      continue
    }

    # conditional paths and bits of a bus, joined into the plain path between the same pins
    if {[string match "    (COND *" $line]} {
      set in_condition 1
      dict incr counts conditions
      continue
    }
    if {[regexp {\(IOPATH (\S+) (\S+) (.*)$} $line -> from to delays]} {
      if {[string match {*\[*} $from] || [string match (* $from]} {
        fail "unsupported path in $instance: $line"
      }
      if {[regexp {^(\w+)\[\d+\]$} $to -> bus]} {
        set to $bus
        dict incr counts bits
      }
      set delays [lmap {- delay} [regexp -all -inline {\(([^()]*)\)} $delays] {set delay}]
      if {[llength $delays] == 1} {
        lappend delays [lindex $delays 0]
      }
      if {[dict exists $paths "$from $to"]} {
        dict set paths "$from $to" [widen [dict get $paths "$from $to"] $delays]
      } else {
        dict set paths "$from $to" $delays
        lappend body "PATH $from $to"
      }
      set in_condition 0
      continue
    }

    # wires of the top cell
    if {[regexp {^    \(INTERCONNECT (\S+) (\S+) (.*)$} $line -> from to delays]} {
      lappend wires [list $from $to $delays]
      continue
    }
    lappend body $line
  }
  if {$line ne " )"} {
    fail "$sdf_file ends inside a cell"
  }
  gets $input line

  set written {}
  foreach entry $body {
    if {[regexp {^PATH (\S+) (\S+)$} $entry -> from to]} {
      set delays [lmap delay [dict get $paths "$from $to"] {string cat "(" $delay ")"}]
      lappend written "    (IOPATH $from $to [join $delays])"
    } else {
      lappend written $entry
    }
  }

  if {$instance eq ""} {
    continue
  }
  if {[string match $scope* $instance]} {
    write_cell $core $type [string range $instance [string length $scope] end] $written
    dict incr counts core_cells
  } else {
    write_cell $chip $type $instance $written
    dict incr counts chip_cells
  }
}
if {$line ne ")"} {
  fail "$sdf_file does not end after its last cell: $line"
}
close $input

# partition ports on the nets of the pins that wires between the levels reach
set crossing_pins [dict create]
foreach wire $wires {
  lassign $wire from to
  if {[string match $scope* $from] != [string match $scope* $to]} {
    foreach pin [list $from $to] {
      if {[string match $scope* $pin]} {
        dict set crossing_pins [string range $pin [string length $scope] end] ""
      }
    }
  }
}
set ports [dict create]
set channel [open $core_netlist]
set statement ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> - - port]} {
    dict set ports $port 1
    continue
  }
  if {$statement eq "" && [regexp {^\s+\w+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> instance]} {
    set instance [string trimleft $instance \\]
    set statement " "
  }
  if {$statement ne ""} {
    append statement $line
    if {[string match "*);" [string trimright $line]]} {
      foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $statement] {
        set key [string map {\[ \\[ \] \\] $ \\$} $instance]/$pin
        if {[dict exists $crossing_pins $key]} {
          dict set crossing_pins $key [string trim $net]
        }
      }
      set statement ""
    }
  }
}
close $channel

proc port_of {pin} {
  set net [dict get $::crossing_pins $pin]
  if {![regexp {^(\w+)(\[\d+\])?$} $net -> port]} {
    fail "the pin $pin is on the net '$net', which is no port of the partition"
  }
  if {![dict exists $::ports $port]} {
    fail "the pin $pin is on the net '$net', which is no port of the partition"
  }
  return $net
}

# wires of each level
set chip_wires {}
set core_wires {}
set inside [string length $scope]
foreach wire $wires {
  lassign $wire from to delays
  if {![string match */* $from] || ![string match */* $to]} {
    dict incr counts board
  } elseif {[string match $scope* $from] && [string match $scope* $to]} {
    lappend core_wires "    (INTERCONNECT [string range $from $inside end] [string range $to $inside end] $delays"
  } elseif {[string match $scope* $to]} {
    set pin [string range $to $inside end]
    lappend core_wires "    (INTERCONNECT [port_of $pin] $pin $delays"
    dict incr counts crossings
  } elseif {[string match $scope* $from]} {
    lappend chip_wires "    (INTERCONNECT $scope[port_of [string range $from $inside end]] $to $delays"
    dict incr counts crossings
  } else {
    lappend chip_wires "    (INTERCONNECT $from $to $delays"
  }
}

# top cells with the wires of each level
foreach channel [list $chip $core] type {psi_chip psi_core} level_wires [list $chip_wires $core_wires] {
  write_cell $channel $type "" [concat [list "  (DELAY" "   (ABSOLUTE"] $level_wires [list "   )" "  )"]]
  puts $channel ")"
  close $channel
}

dict with counts {
  puts "icarus sdf: $chip_cells cells and [llength $chip_wires] wires for psi_chip, $core_cells cells and [llength $core_wires] wires for psi_core"
  puts "icarus sdf: $crossings wires between the levels end at the partition's ports, $board wires to the chip's ports left out"
  puts "icarus sdf: $conditions conditional paths and $bits paths to bus bits joined into plain paths, $checks timing checks left out"
}
