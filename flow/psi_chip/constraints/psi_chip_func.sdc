# core clock
create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# forwarded result clock, core_clk divided by two and inverted inside psi_core, at the pad
create_generated_clock -name res_clk -source [get_ports core_clk] -divide_by 2 -invert [get_ports res_clk]
# data and forwarded clock share every edge and its jitter, so only a small skew margin is left on the forwarded clock
set_clock_uncertainty 0.05 [get_clocks res_clk]

# pixel clock
create_clock -name pix_clk -period 10.0 [get_ports pix_clk]
set_clock_uncertainty -setup 0.3 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# test_mode = 0 selects pix_clk and both phases of the result clock inside psi_core and the functional data at the result pads
set_case_analysis 0 [get_ports test_mode]
# scan_en = 0 keeps every scan flop on its functional input
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# electrical
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 8.0 [get_ports {res_data[*] res_valid res_clk}]

# pixel port, valid from 5.0 ns before to 1.5 ns after the rising edge of pix_clk at the pins
set pixel_inputs [get_ports {pix_data[*] pix_valid pix_packet}]
set_input_delay -clock pix_clk -max 5.0 $pixel_inputs
set_input_delay -clock pix_clk -min 1.5 $pixel_inputs

# result port, ready settles 8.0 ns after the rising edge of res_clk at the pin
set_input_delay -clock res_clk -max 8.0 [get_ports res_ready]
set_input_delay -clock res_clk -min 0.0 [get_ports res_ready]

# result port, outputs change within 1.5 ns of the falling edge of res_clk at the pins
set result_outputs [get_ports {res_data[*] res_valid}]
set_output_delay -clock res_clk -clock_fall -max -1.5 $result_outputs
set_output_delay -clock res_clk -clock_fall -min 1.5 $result_outputs
# the clock that launches them is defined with the partition's views (psi_chip_views.sdc) or its own
# clocks (flow/flat), and so are the multicycles that check them against the falling res_clk edge

# reset
# rst_n is asserted asynchronously and released through a psi_reset_sync in each domain, so its paths are bounded only
set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_n]
# removal from an asynchronous assertion has no clock edge to hold against
set_false_path -hold -from [get_ports rst_n]

# pixel inputs against the core clock
# The partition's timing model is written with test_mode free, so it also carries the scan arcs of the
# pixel inputs against core_clk. The clocks are asynchronous in functional use, and the partition bounds
# its own crossings to one core clock period, so the chip bounds these arcs alike.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks core_clk]
# the clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks core_clk]
