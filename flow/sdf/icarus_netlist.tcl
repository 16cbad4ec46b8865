# Icarus's SDF reader splits instance paths at every dot, escaped or not, so the netlist that it
# simulates takes underscores for the dots inside escaped names. A macro named after its wrapper
# (\u_hl2.u_macro) goes back under a level of hierarchy with the wrapper's name instead, so that
# its instance path reads as in the RTL (u_hl2.u_macro) for the bench's SRAM models.
# icarus_sdf.tcl renames the SDF alike.
# usage: tclsh icarus_netlist.tcl NETLIST ICARUS_NETLIST [MACRO_MODEL...]
set models [lassign $argv source_file target_file]

# ports of the macro models
set macros [dict create]
foreach file $models {
  set channel [open $file]
  set module ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+(\w+)} $line -> module]} {
      dict set macros $module {}
    } elseif {$module ne "" && [regexp {^\s*(input|output)\s+(?:logic\s+)?(\[\d+:\d+\])?\s*(\w+)} $line -> direction range port]} {
      dict lappend macros $module [list $direction $range $port]
    } elseif {[string match {*);*} $line]} {
      set module ""
    }
  }
  close $channel
}

set source [open $source_file]
set target [open $target_file w]
set renamed [dict create]
set scopes [dict create]
while {[gets $source line] >= 0} {
  if {[regexp {^(\s+)(\w+)\s+\\(\w+)\.(\w+) +\((.*)$} $line -> indent type scope leaf rest] && [dict exists $macros $type]} {
    if {[dict exists $scopes $type] && [dict get $scopes $type] ne $leaf} {
      puts "Error: macros of $type are named both [dict get $scopes $type] and $leaf"
      exit 1
    }
    dict set scopes $type $leaf
    set line "$indent${type}_scope $scope ($rest"
  }
  foreach name [lsort -unique [regexp -all -inline {\\[^ ]*\.[^ ]*} $line]] {
    set plain [string map {. _} $name]
    if {[dict exists $renamed $plain] && [dict get $renamed $plain] ne $name} {
      puts "Error: $name and [dict get $renamed $plain] both become $plain"
      exit 1
    }
    dict set renamed $plain $name
    set line [string map [list $name $plain] $line]
  }
  puts $target $line
}
close $source

# one level of hierarchy for each macro type
dict for {type leaf} $scopes {
  set ports [dict get $macros $type]
  puts $target "\nmodule ${type}_scope ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $target "  $direction [string trim "$range $name"];"
  }
  set connections [lmap port $ports {string cat "." [lindex $port 2] "(" [lindex $port 2] ")"}]
  puts $target "  $type $leaf ([join $connections {, }]);"
  puts $target "endmodule"
}
close $target
puts "[file tail $target_file]: [dict size $renamed] escaped names without dots, [dict size $scopes] macro types under their wrappers' names"
