# Flip-flops without a reset keep X in a four-state simulation until their data reaches them, and
# some of them drive the result port while it idles. The timed bench therefore starts every one of
# them at 0, by holding the tie nets on their reset pins low. They are let go after 100 ns, inside
# the bench's chip reset, because at the slow corner a flip-flop let go before its clock tree carries
# a known level turns X again.
# usage: tclsh power_up.tcl NETLIST SCOPE MODULE_FILE
lassign $argv netlist scope module_file

set channel [open $netlist]
set ties [dict create]
set resets {}
set statement ""
while {[gets $channel line] >= 0} {
  if {$statement eq "" && [regexp {^\s+(\w+)\s+\S+\s*\(} $line -> type]} {
    set statement " "
  }
  if {$statement eq ""} {
    continue
  }
  append statement $line
  if {![string match "*);" [string trimright $line]]} {
    continue
  }
  if {$type eq "sg13g2_tiehi" && [regexp {\.L_HI\(([^()]*)\)} $statement -> net]} {
    dict set ties [string trim $net] 1
  } elseif {[regexp {\.RESET_B\(([^()]*)\)} $statement -> net]} {
    lappend resets [string trim $net]
  }
  set statement ""
}
close $channel

set flops 0
set held [dict create]
foreach net $resets {
  if {[dict exists $ties $net]} {
    incr flops
    dict set held $net 1
  }
}
set module [open $module_file w]
puts $module "`timescale 1ns/1ps\n\nmodule psi_power_up;\n\n  initial begin"
foreach net [dict keys $held] {
  puts $module "    force $scope.$net = 1'b0;"
}
puts $module "    #100;"
foreach net [dict keys $held] {
  puts $module "    release $scope.$net;"
}
puts $module "  end\n\nendmodule"
close $module
puts "[file tail $module_file]: [dict size $held] tie nets on the reset pins of $flops flip-flops held low for 100 ns"
