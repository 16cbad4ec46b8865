read_liberty $::env(HANDOFF_LIBERTY)

set cell [get_lib_cells -quiet */$::env(HANDOFF_TOP)]
if {[llength $cell] != 1} {
  puts "Error: $::env(HANDOFF_LIBERTY) has no cell $::env(HANDOFF_TOP)"
  exit 1
}
puts "$::env(HANDOFF_TOP): [llength [get_lib_pins */$::env(HANDOFF_TOP)/*]] pins"

puts "handoff session done"
