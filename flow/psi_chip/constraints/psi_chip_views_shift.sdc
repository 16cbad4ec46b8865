# result valid in scan, for timing through the partition's views
# test_mode = 1 ties res_valid low inside psi_core (its test multiplexer's other input is 0), which the
# views cannot state, since they give the pin arcs for functional mode only
set_case_analysis 0 [get_pins u_core/res_valid]
