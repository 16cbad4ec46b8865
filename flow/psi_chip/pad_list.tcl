set pad_table [expr { [info exists ::env(PAD_TABLE)] ? $::env(PAD_TABLE) : [file join [file dirname [info script]] pads.tsv] }]
read_db $::env(PAD_DATABASE)
set block [ord::get_db_block]

proc microns { value } {
  return [format %.1f [ord::dbu_to_microns $value]]
}

proc length { value } {
  set text [format %.0f $value]
  if { abs($value - $text) > 0.001 } {
    return [format %.1f $value]
  }
  return [regsub {(\d)(\d{3})$} $text {\1,\2}]
}

proc fail { message } {
  puts stderr "pad list: $message"
  exit 1
}

# pad table against the database
set rows {}
set table [open $pad_table]
gets $table
while { [gets $table line] >= 0 } {
  lassign [split $line "\t"] edge position instance cell net function
  set pad [$block findInst $instance]
  if { $pad == "NULL" } {
    fail "$instance is not in the database"
  }
  if { [[$pad getMaster] getName] != $cell } {
    fail "$instance is [[$pad getMaster] getName], the table says $cell"
  }
  set bond [$block findInst IO_BOND_$instance]
  if { $bond == "NULL" } {
    fail "$instance has no bond pad"
  }
  set bond_net [[$bond findITerm pad] getNet]
  if { $bond_net == "NULL" || [$bond_net getName] != $net } {
    fail "the bond pad of $instance is not on $net"
  }
  lappend rows [list $edge $position $instance $cell $net $function $pad $bond]
}
close $table

set expected {}
for { set position 1 } { $position <= 16 } { incr position } {
  lappend expected $position
}
foreach edge {west south east north} {
  set positions {}
  foreach row $rows {
    if { [lindex $row 0] == $edge } {
      lappend positions [lindex $row 1]
    }
  }
  if { [lsort -integer $positions] != $expected } {
    fail "$edge edge has positions [lsort -integer $positions], not 1 to 16 once each"
  }
}

# pad numbers, anticlockwise from the north end of the west edge
proc pad_number { edge position } {
  switch $edge {
    west { return [expr { 17 - $position }] }
    south { return [expr { 16 + $position }] }
    east { return [expr { 32 + $position }] }
    north { return [expr { 65 - $position }] }
  }
}
set numbered {}
foreach row $rows {
  lappend numbered [linsert $row 0 [pad_number {*}[lrange $row 0 1]]]
}
set numbered [lsort -integer -index 0 $numbered]

proc rst_table { header body } {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach line $body {
    set index 0
    foreach cell $line {
      lset widths $index [expr { max([lindex $widths $index], [string length $cell]) }]
      incr index
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set format [join [lmap width $widths { string cat %-$width s }] "  "]
  set text "$rule\n[string trimright [format $format {*}$header]]\n$rule\n"
  foreach line $body {
    append text "[string trimright [format $format {*}$line]]\n"
  }
  return "$text$rule\n"
}

proc literal { name } {
  return "``$name``"
}

# pad list
set die [$block getDieArea]
set die_width [length [ord::dbu_to_microns [$die dx]]]
set die_height [length [ord::dbu_to_microns [$die dy]]]

# gap between the south-west corner cell and the first pad above it
set first_pad_bottom [$die yMax]
foreach row $rows {
  if { [lindex $row 0] == "west" } {
    set first_pad_bottom [expr { min($first_pad_bottom, [[[lindex $row 6] getBBox] yMin]) }]
  }
}
set corner_top [$die yMin]
foreach inst [$block getInsts] {
  set top [[$inst getBBox] yMax]
  if { [[$inst getMaster] getName] == "sg13g2_Corner" && $top <= $first_pad_bottom } {
    set corner_top [expr { max($corner_top, $top) }]
  }
}
set corner_gap [expr { $first_pad_bottom - $corner_top }]
set corner_gap [length [ord::dbu_to_microns $corner_gap]]
set pad_body {}
foreach row $numbered {
  lassign $row number edge position instance cell net function
  lappend pad_body [list $number $edge $position [literal $net] [literal $cell] $function]
}

# bond pads
set bond_body {}
foreach row $numbered {
  lassign $row number edge position instance cell net function pad bond
  set box [$bond getBBox]
  set x [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  lappend bond_body [list $number [literal $net] $x $y]
}

set document [open $::env(PAD_DOCUMENT) w]
puts $document "Cobh-PSI pads
=============

The die of [literal psi_chip] is $die_width by $die_height um and carries 64 pads, 16 on each edge. Each pad is an 80 by 180 um cell of the kit's I/O library, placed on a 112 um pitch with a 70 by 70 um bond pad on its outer side and 70 um from the bond pad to the die edge for the seal ring. Corner cells fill the corners, and I/O filler cells fill the 32 um between pads and the $corner_gap um next to each corner, so the core and I/O supply rails of the pad cells run without a break around the die.

Inputs use [literal sg13g2_IOPadIn] and outputs [literal sg13g2_IOPadOut16mA], which drive the 8 pF board load. Four [literal sg13g2_IOPadVdd] and four [literal sg13g2_IOPadVss] pads, one of each on every edge, feed the core ring, and three [literal sg13g2_IOPadIOVdd] and three [literal sg13g2_IOPadIOVss] pads supply the pad drivers. The partition [literal psi_core] sits in the centre of the die, and its ports carry the names of the pads.

The pixel pads run from the south edge through the west edge to the north edge, with [literal pix_data] in bit order along that span and [literal pix_clk] in its middle between [literal pix_valid] and [literal pix_packet]. A core supply pad on each side separates the pixel clock group from the data pads. The result pads take the northern part of the east edge, joined to the partition's result pins by routes of equal length, with [literal res_clk] and [literal res_valid] in the middle of the data pads and an IOVDD pad below and an IOVSS pad above the ten 16 mA outputs. [literal core_clk] is on the south edge between a VSS and a VDD pad, beside [literal rst_n], [literal scan_en] and [literal test_mode].

Pad list
--------

Pads are numbered anticlockwise in the top view, starting with the north end of the west edge. The position counts along each edge from west to east on the north and south edges and from south to north on the west and east edges.

[rst_table {pad edge position name cell function} $pad_body]
Bond diagram
------------

The table gives the centre of each 70 by 70 um bond pad in um, in the top view, from the lower left corner of the die. Pads on one edge are 112 um apart, and the bond pads of the west and east edges are at the same heights, as are those of the north and south edges. The pads of one supply are joined on the die by the rails of the pad ring, and every supply pad is bonded.

[rst_table {pad name x y} $bond_body]
This page is written by [literal flow/psi_chip/pad_list.tcl] from the pad table [literal flow/psi_chip/pads.tsv] and the floorplan database of [literal psi_chip], which the flow builds from the same table."
close $document
puts "pad list: [llength $rows] pads written to $::env(PAD_DOCUMENT)"
