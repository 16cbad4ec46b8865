# memory test mode, read after psi_chip_func.sdc and flat_func.sdc
# mbist_active = 1 while the memory test owns the macros, which holds open the clock gates of their units
set memory_test_active [get_pins -of_objects [get_nets u_core/mbist_active] -filter "direction == output"]
set_case_analysis 1 $memory_test_active
