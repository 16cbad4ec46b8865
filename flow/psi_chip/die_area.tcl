# die, core and first pad from the partition's outline, printed as
# die_side core_left core_bottom core_right core_top first_pad
lassign $argv lef_file pad_table pad_pitch

proc fail { message } {
  puts stderr "die area: $message"
  exit 1
}

proc snap_up { value grid } {
  return [expr { ceil($value / $grid - 1e-9) * $grid }]
}

proc snap_down { value grid } {
  return [expr { floor($value / $grid + 1e-9) * $grid }]
}

# partition outline
set lef [open $lef_file]
set size {}
while { [gets $lef line] >= 0 } {
  if { [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height] } {
    set size [list $width $height]
    break
  }
}
close $lef
if { $size == {} } {
  fail "no SIZE in $lef_file"
}
lassign $size width height

# pads a side, from the pad table
set pads_per_edge 0
set table [open $pad_table]
gets $table
while { [gets $table line] >= 0 } {
  set pads_per_edge [expr { max($pads_per_edge, [lindex [split $line "\t"] 1]) }]
}
close $table

# ring around the partition, from the die edge inwards
set seal_ring 70.0
set bond_pad 70.0
set pad_height 180.0
set pad_width 80.0
set channel 80.0
set pad_ring [expr { $seal_ring + $bond_pad + $pad_height }]

# The partition is centred on a 3.36 um grid (the track pitches 0.48 and 0.42 of Metal1 to Metal5),
# which can move it by up to 1.68 um, so the die keeps 3.36 um in hand to leave the full channel on every side.
set track_grid 3.36
set die [expr { 2 * ceil((max($width, $height) + 2 * ($pad_ring + $channel) + $track_grid) / 2.0) }]

# core ring of two 20 um rings with 3 um spacing and offset, 2 um clear of the pads;
# the core is whole sites wide and whole rows high
set site_width 0.48
set row_height 3.78
set ring [expr { 3.0 + 20.0 + 3.0 + 20.0 + 2.0 }]
set core_left [snap_up [expr { $pad_ring + $ring }] $site_width]
set core_bottom [snap_up [expr { $pad_ring + $ring }] $row_height]
set core_right [snap_down [expr { $die - $pad_ring - $ring }] $site_width]
set core_top [expr { $core_bottom + [snap_down [expr { $die - $pad_ring - $ring - $core_bottom }] $row_height] }]

# pads centred on each edge
set span [expr { ($pads_per_edge - 1) * $pad_pitch + $pad_width }]
set first_pad [expr { ($die - $span) / 2.0 }]
if { $first_pad < $pad_ring || $first_pad != round($first_pad) } {
  fail "$pads_per_edge pads on a $pad_pitch um pitch do not fit a $die um die on whole microns"
}

puts [format "%.0f %.2f %.2f %.2f %.2f %.0f" $die $core_left $core_bottom $core_right $core_top $first_pad]
