# picture of the changed region of the partition: the new cells and their nets highlighted over the
# placed start cells, with the other wires, the supply grid and the filler cells hidden
read_db $::env(PSI_IMAGE_ODB)
set block [ord::get_db_block]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false

select -type Inst -name eco1_* -highlight 0
select -type Net -name eco1_* -highlight 1

set xs {}
set ys {}
foreach inst [$block getInsts] {
  if { [string match eco1_* [$inst getName]] } {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
if { [llength $xs] == 0 } {
  error "change image: no new cells in $::env(PSI_IMAGE_ODB)"
}
set margin 10.0
set area [list [expr { [ord::dbu_to_microns [tcl::mathfunc::min {*}$xs]] - $margin }] \
  [expr { [ord::dbu_to_microns [tcl::mathfunc::min {*}$ys]] - $margin }] \
  [expr { [ord::dbu_to_microns [tcl::mathfunc::max {*}$xs]] + $margin }] \
  [expr { [ord::dbu_to_microns [tcl::mathfunc::max {*}$ys]] + $margin }]]
save_image -area $area -width 1200 $::env(PSI_IMAGE_PNG)
puts "change image: $::env(PSI_IMAGE_PNG), area $area um"
