# clock nets above the fanout limit
# Over a tight group of sinks the tree builder can fold the levels of its H-tree into one buffer: the
# 116 flip-flops of the reply buffer in psi_tx came out behind one buffer driving 16 others (run r09),
# against the kit's fanout limit of 8. Such a net is split here into groups of at most
# PSI_CLOCK_FANOUT loads, nearest first, each behind a new buffer of the driver's cell at the group's
# centre, which adds one level to that branch.
set block [ord::get_db_block]
set most $::env(PSI_CLOCK_FANOUT)
set split 0
set added 0

foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" && ![string match "clknet_*" [$net getName]] } {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { $driver == "" || [llength $loads] <= $most || ![string match "sg13g2_buf_*" [[$driver getMaster] getName]] } {
    continue
  }

  # loads in order along x, then cut into groups
  set placed {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend placed [list $x $y $iterm]
  }
  set placed [lsort -integer -index 0 $placed]
  set groups [expr { int(ceil(double([llength $placed]) / $most)) }]
  set size [expr { int(ceil(double([llength $placed]) / $groups)) }]
  set master [$driver getMaster]
  for { set group 0 } { $group < $groups } { incr group } {
    set members [lrange $placed [expr { $group * $size }] [expr { ($group + 1) * $size - 1 }]]
    set name "[$net getName]_split_$group"
    set buffer [odb::dbInst_create $block $master "clkbuf_split_${split}_$group"]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member x y iterm
      $iterm disconnect
      $iterm connect $output
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]
    $buffer setPlacementStatus PLACED
    incr added
  }
  incr split
  puts "clock fanout: [$net getName] of [llength $loads] loads split into $groups groups"
}
puts "clock fanout: $split nets split, $added buffers added"
if { $added } {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
