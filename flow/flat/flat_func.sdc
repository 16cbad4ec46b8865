# partition clocks and exceptions for flat timing, read after psi_chip_func.sdc

# result clock
# defined on the buffer after the divider flop, as in the partition's own constraints
# the ? stands for the hierarchy separator, which is / or . depending on whether synthesis keeps psi_tx as a module
create_generated_clock -name res_clk_int -source [get_ports core_clk] -divide_by 2 [get_pins {u_core/u_tx?u_res_clk_buf?u_cell/X}]
set_clock_uncertainty -setup 0.3 [get_clocks res_clk_int]
set_clock_uncertainty -hold 0.05 [get_clocks res_clk_int]
set_propagated_clock [get_clocks res_clk_int]

# result port
# data and forwarded clock leave on the same res_clk_int edge, so setup and hold are both checked against that edge's falling res_clk;
# the forwarded clock is the complement of res_clk_int at the result registers' clock leaf (Cobh-PSI plan, Clocks and resets)
set result_outputs [get_ports {res_data[*] res_valid}]
set_multicycle_path -setup 0 -from [get_clocks res_clk_int] -to $result_outputs
set_multicycle_path -hold -1 -from [get_clocks res_clk_int] -to $result_outputs

# receive fifo crossings
# Gray pointers and the receiver reset cross through psi_sync and psi_reset_sync, and fifo words are read only after their pointer has crossed, so both directions are bounded to one core clock period
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks core_clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pix_clk]
# the clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pix_clk]
