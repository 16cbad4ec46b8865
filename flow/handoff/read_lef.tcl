read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)

set block_masters 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getName] eq $::env(HANDOFF_TOP)} {
      incr block_masters
      puts "[$master getName]: [$master getType], [expr {[$master getWidth] / 1000.0}] by [expr {[$master getHeight] / 1000.0}] um, [llength [$master getMTerms]] pins"
    }
  }
}
if {$block_masters != 1} {
  puts "Error: $::env(HANDOFF_LEF) defines no macro $::env(HANDOFF_TOP)"
  exit 1
}

puts "handoff session done"
