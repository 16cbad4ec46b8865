# memories along the core edges, pin edges facing the logic in the middle
set block [ord::get_db_block]
set core [$block getCoreArea]
set spacing [ord::microns_to_dbu 40]

proc find_macro { name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match "${name}\[./\]*" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 101 "expected one memory under $name, found [llength $found]"
  }
  return [lindex $found 0]
}

proc place_memory { inst x y orientation } {
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "memory %-16s %-6s at %.2f %.2f to %.2f %.2f" [$inst getName] $orientation \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# the kit's memories have every pin on the bottom edge (R0)

# north row, west to east, pins facing south
set pm0 [find_macro u_pm0]
set uw [find_macro u_uw]
place_memory $pm0 [$core xMin] [expr { [$core yMax] - [[$pm0 getMaster] getHeight] }] R0
place_memory $uw [expr { [$core xMax] - [[$uw getMaster] getWidth] }] \
  [expr { [$core yMax] - [[$uw getMaster] getHeight] }] R0

# east column, south to north, turned so that the pins face west
set column_x {}
set y [$core yMin]
foreach name {u_hl1 u_hl2 u_hl3} {
  set inst [find_macro $name]
  set column_x [expr { [$core xMax] - [[$inst getMaster] getHeight] }]
  place_memory $inst $column_x $y R270
  set y [expr { $y + [[$inst getMaster] getWidth] + $spacing }]
}

# south row, west to east, pins facing north; u_hl0 sits next to the column
# The channel between u_hl0 and the column is where u_hl1's lower pins face. At 40 um both halos
# filled it, so no row stood beside those pins: in run r17 the capture flip-flops of u_hl1's read
# data (A_DOUT[16] to [31]) were legalized above u_hl0, up to 300 um from their pins, and A_DOUT[30]
# drove 65.15 fF at the slow corner against the macro's limit of 64 fF. A channel of 100 um leaves
# 60 um of rows there.
set channel [ord::microns_to_dbu 100]
set pm1 [find_macro u_pm1]
set hl0 [find_macro u_hl0]
place_memory $pm1 [$core xMin] [$core yMin] MX
place_memory $hl0 [expr { $column_x - $channel - [[$hl0 getMaster] getWidth] }] [$core yMin] MX
