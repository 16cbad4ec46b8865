proc require {path} {
  if {![file readable $path]} {
    puts "Error: input $path is missing"
    exit 1
  }
  return $path
}

proc require_spef {path design} {
  set spef [open [require $path]]
  set name ""
  for {set line 0} {$line < 20 && [gets $spef text] >= 0} {incr line} {
    regexp {^\*DESIGN "(.*)"} $text -> name
  }
  close $spef
  if {$name ne $design} {
    puts "Error: $path holds the parasitics of '$name', not of $design"
    exit 1
  }
  return $path
}

# corner
set corner $::env(PSI_SDF_CORNER)
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C sg13g2_io_fast_1p32V_3p6V_m40C}
}
if {![dict exists $corner_libs $corner]} {
  puts "Error: PSI_SDF_CORNER must be slow or fast"
  exit 1
}
lassign [dict get $corner_libs $corner] stdcell_lib sram_suffix io_lib

# liberty
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty [require $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$stdcell_lib.lib]
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty [require $kit/sg13g2_sram/lib/$sram$sram_suffix.lib]
}
read_liberty [require $kit/sg13g2_io/lib/$io_lib.lib]

# netlists and parasitics of both levels
read_verilog [require $::env(PSI_SDF_CHIP_NETLIST)]
read_verilog [require $::env(PSI_SDF_CORE_NETLIST)]
link_design psi_chip
read_spef [require_spef $::env(PSI_SDF_CHIP_SPEF) psi_chip]
read_spef -path u_core [require_spef $::env(PSI_SDF_CORE_SPEF) psi_core]
report_parasitic_annotation

# board, as in the chip's constraints
# No case analysis is set, so every arc gets its delay whatever the mode.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 8.0 [get_ports {res_data[*] res_valid res_clk}]

write_sdf -digits 4 -no_timestamp -no_version $::env(PSI_SDF_FILE)
puts "sdf of the $corner corner written to $::env(PSI_SDF_FILE)"
