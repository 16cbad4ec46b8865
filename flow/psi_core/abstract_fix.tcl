# abstract for the top
# write_abstract_lef bloats each occupied layer's obstruction 0.63 um beyond the outline, which buries
# the south edge's Metal2 pins (DRT-0073 at the top), so above Metal1 the obstruction is cut back to
# the outline. The rails on Metal1 do reach beyond it and keep theirs.
# The abstract also has no antenna values, so the top's antenna check has no gate to judge. Each input is
# given the gate area of sg13g2_buf_1, the smallest gate behind any input (most drive one from the flow's
# port buffering, core_clk a buf_16, scan_en a buf_4), so the top's ratios are never understated.
lassign $argv lef_file gate_area

set input [open $lef_file]
set lines [split [read $input] "\n"]
close $input

set width 0
set height 0
foreach line $lines {
  if { [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height] } {
    break
  }
}
if { $width == 0 } {
  puts stderr "abstract_fix: no SIZE in $lef_file"
  exit 1
}

set output {}
set in_obs 0
set layer ""
set pin_input 0
set clipped 0
set antennas 0
foreach line $lines {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set in_obs 1
  } elseif { $in_obs && [regexp {^\s*END\s*$} $line] } {
    set in_obs 0
  }
  if { [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name] } {
    set layer $layer_name
  }

  if { $in_obs && $layer != "Metal1" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1] } {
    set line [format "%sRECT  %s %s %s %s ;" $indent [expr { max($x0, 0) }] [expr { max($y0, 0) }] \
      [expr { min($x1, $width) }] [expr { min($y1, $height) }]]
    incr clipped
  }
  lappend output $line

  if { [regexp {^\s*DIRECTION\s+INPUT\s*;} $line] } {
    set pin_input 1
  } elseif { $pin_input && [regexp {^(\s*)LAYER\s+(\S+)\s*;} $line -> indent pin_layer] } {
    set output [linsert $output end-2 "    ANTENNAMODEL OXIDE1 ;" "    ANTENNAGATEAREA $gate_area LAYER $pin_layer ;"]
    set pin_input 0
    incr antennas
  }
}

set result [open $lef_file w]
puts -nonewline $result [join $output "\n"]
close $result
puts "abstract_fix: $clipped obstructions cut to $width x $height um, $antennas inputs given a gate area of $gate_area um2"
