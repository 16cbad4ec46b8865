# Every instance whose simulation model has a module path must be named in its level's SDF,
# and the SDF may name no instance that the netlist lacks.
# usage: tclsh annotation.tcl CORNER CHIP_NETLIST CHIP_SDF CORE_NETLIST CORE_SDF MODEL...
set models [lassign $argv corner chip_netlist chip_sdf core_netlist core_sdf]

# cell types with module paths
set timed [dict create]
set known [dict create]
foreach file $models {
  set channel [open $file]
  set module ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+(\w+)} $line -> module]} {
      dict set known $module 1
    } elseif {$module ne "" && [regexp {=>|\*>} $line]} {
      dict set timed $module 1
    }
  }
  close $channel
}

# instances of the level's module, with a macro under its wrapper's name as wrapper/leaf
proc netlist_instances {file} {
  set instances [dict create]
  set leaves [dict create]
  set module ""
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^module\s+(\w+)} $line -> module]} {
      continue
    }
    if {[regexp {^\s+(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> type name]
        && $type ni {module input output inout wire assign}} {
      if {[string match *_scope $module]} {
        dict set leaves $module [list $type $name]
      } else {
        dict set instances [string trimleft $name \\] $type
      }
    }
  }
  close $channel
  dict for {name type} $instances {
    if {[dict exists $leaves $type]} {
      lassign [dict get $leaves $type] macro leaf
      dict unset instances $name
      dict set instances $name/$leaf $macro
    }
  }
  return $instances
}

proc sdf_instances {file} {
  set instances [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^  \(INSTANCE (\S+)\)$} $line -> name]} {
      dict set instances [string map {\\ ""} $name] 1
    }
  }
  close $channel
  return $instances
}

set annotated 0
set misses 0
foreach level {chip core} netlist [list $chip_netlist $core_netlist] sdf [list $chip_sdf $core_sdf] {
  set instances [netlist_instances $netlist]
  set named [sdf_instances $sdf]
  set expected 0
  set missing {}
  dict for {name type} $instances {
    if {$type in {psi_core}} {
      continue
    }
    if {![dict exists $known $type]} {
      puts "Error: $name is a $type, which has no simulation model"
      incr misses
      continue
    }
    if {![dict exists $timed $type]} {
      continue
    }
    incr expected
    if {[dict exists $named $name]} {
      incr annotated
    } else {
      lappend missing "$name ($type)"
    }
  }
  set unknown {}
  foreach name [dict keys $named] {
    if {![dict exists $instances $name]} {
      lappend unknown $name
    }
  }
  puts "$level: [dict size $instances] instances, $expected with module paths, [dict size $named] named in [file tail $sdf]"
  foreach name [lrange $missing 0 9] {
    puts "Error: $level instance $name has no delays in the SDF"
  }
  foreach name [lrange $unknown 0 9] {
    puts "Error: the SDF names $level instance $name, which the netlist lacks"
  }
  incr misses [expr {[llength $missing] + [llength $unknown]}]
}

puts "FIGURE mbist_timed_${corner}_annotated $annotated"
puts "FIGURE mbist_timed_${corner}_unannotated $misses"
exit [expr {$misses > 0}]
