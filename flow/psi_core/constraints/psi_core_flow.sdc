source /opt/signoff/sdc.tcl

# core clock, at its functional period, which also covers scan shift at 40 ns
create_clock -name core_clk -period 8.695 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# result clock
# defined on the buffer after the divider flop, since a generated clock on the flop's own output stops the clock tree builder
# the ? stands for the hierarchy separator, which is / or . depending on whether synthesis keeps psi_tx as a module
create_generated_clock -name res_clk_int -source [get_ports core_clk] -divide_by 2 [get_pins {u_tx?u_res_clk_buf?u_cell/X}]
set_clock_uncertainty -setup 0.3 [get_clocks res_clk_int]
set_clock_uncertainty -hold 0.05 [get_clocks res_clk_int]

# forwarded result clock, the complement of res_clk_int at the port
create_generated_clock -name res_clk -source [get_pins {u_tx?u_res_clk_buf?u_cell/X}] -master_clock res_clk_int -divide_by 1 -invert [get_ports res_clk]
# data and forwarded clock share every edge and its jitter, so only a small skew margin is left on the forwarded clock
set_clock_uncertainty 0.05 [get_clocks res_clk]

# pixel clock
create_clock -name pix_clk -period 10.0 [get_ports pix_clk]
set_clock_uncertainty -setup 0.3 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test_mode and scan_en are left free, so that the clock multiplexers pass both clocks and scan shift paths get hold repair

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# electrical
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
# the result pins drive only the output pads' inputs and the ring channel wiring, the board load is on the pads
set_load 0.06 [get_ports {res_data[*] res_valid res_clk}]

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
# data and forwarded clock leave on the same res_clk_int edge, so setup and hold are both checked against that edge's falling res_clk
set_multicycle_path -setup 0 -from [get_clocks res_clk_int] -to $result_outputs
set_multicycle_path -hold -1 -from [get_clocks res_clk_int] -to $result_outputs

# result port hold in the flow
# With both corners in one session, res_clk_int and res_clk take the slow corner's latency up to the
# divider at the fast corner too (run r05: ready_sample read -0.58 ns of hold at the fast corner, which
# timed alone has about +0.7 ns). Hold repair then put 3.8 ns of delay cells on res_ready and broke its
# setup at the chip pins, so the flow leaves hold at these ports alone. Sign-off and the flat timing
# time them one corner at a time.
set_false_path -hold -from [get_ports res_ready]
set_false_path -hold -to [get_ports {res_data[*] res_valid}]

# test-mode clocking of the result port
# core_clk reaches the result registers only through the test_mode multiplexers, and res_clk exists only with test_mode = 0
set_false_path -from [get_clocks core_clk] -to [get_clocks res_clk]
set_false_path -from [get_clocks res_clk] -to [get_clocks core_clk]

# scan enable, from the tester in shift
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 2.0 [get_ports scan_en]
set_input_delay {*}$outside -min 1.5 [get_ports scan_en]

# result clock multiplexers in the flow
# with test_mode free, core_clk through the multiplexers' test inputs would be timed against res_clk_int
# at the result registers, and hold repair then loaded functional paths with about 2 ns of delay cells;
# the shift mode of sign-off times these registers on core_clk
set_disable_timing -from A1 -to X [get_cells {u_tx?u_res_clk_mux?u_cell u_tx?u_res_clkn_mux?u_cell}]

# test_mode is static in every mode, and the sign-off modes fix it by case analysis
set_false_path -from [get_ports test_mode]

# reset
# rst_n is asserted asynchronously and released through a psi_reset_sync in each domain, so its paths are bounded only
set_max_delay 8.695 -ignore_clock_latency -from [get_ports rst_n]
# removal from an asynchronous assertion has no clock edge to hold against
set_false_path -hold -from [get_ports rst_n]

# receive fifo crossings
# Gray pointers and the receiver reset cross through psi_sync and psi_reset_sync, and fifo words are read only after their pointer has crossed, so both directions are bounded to one core clock period
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks core_clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pix_clk]
# the clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pix_clk]
