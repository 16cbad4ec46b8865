# pad ring supply rails
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad rows 140 um in from the die edge, behind the seal ring and the bond pads
make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset 140

# signal and supply pads
# 80 um pads on a 112 um pitch leave 32 um between pads, and each edge's row is centred between its corner cells.
set pad_pitch $::env(PAD_PITCH)
set first_pad $::env(FIRST_PAD)
set table [open [file join [file dirname [info script]] pads.tsv]]
gets $table
while { [gets $table line] >= 0 } {
  lassign [split $line "\t"] edge position instance
  place_pad -row IO_[string toupper $edge] -location [expr { $first_pad + ($position - 1) * $pad_pitch }] $instance
}
close $table

# corners and I/O fillers
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# bond pads
place_bondpad -bond bondpad_70x70 pad_* -offset {5.0 -70.0}
remove_io_rows

# chip ports on the bond pads' Metal5, since signals keep to Metal1 to Metal5; supply ports stay on TopMetal2
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin $metal5 {*}$box
    }
    $bpin setPlacementStatus FIRM
  }
}
