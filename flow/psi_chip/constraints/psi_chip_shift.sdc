# core clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan mode
# test_mode = 1 puts every flip-flop on core_clk, takes the resets from rst_n and puts the chain ends on the result pads
set_case_analysis 1 [get_ports test_mode]
# the tester holds pix_clk low in scan, where test_mode gives every clock multiplexer core_clk
set_case_analysis 0 [get_ports pix_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# electrical
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 8.0 [get_ports {res_data[*] res_valid res_clk}]

# tester inputs, driven from 8.0 to 20.0 ns after the rising edge of core_clk at the pins
# The clock reaches the partition's flip-flops about 3 ns after the pin, so inputs that change early in the
# 40 ns shift cycle would race the clock, and the tester drives them near the middle of the cycle instead.
set tester_inputs [get_ports {pix_data[*] pix_valid pix_packet res_ready scan_en}]
set_input_delay -clock core_clk -max 20.0 $tester_inputs
set_input_delay -clock core_clk -min 8.0 $tester_inputs

# tester outputs, the chain ends are strobed 5.0 ns before the next rising edge
set tester_outputs [get_ports {res_data[*] res_valid res_clk}]
set_output_delay -clock core_clk -max 5.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs

# reset
# rst_n stays asynchronous in scan, where it reaches every flip-flop through the reset multiplexers, so its paths are bounded only
set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_n]
# removal from an asynchronous assertion has no clock edge to hold against
set_false_path -hold -from [get_ports rst_n]
