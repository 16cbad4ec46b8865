# result clock at the partition's pin, for timing through the partition's views
# The views time res_data, res_valid and res_ready against the partition's res_clk pin and give that pin
# an arc from core_clk (flow/abstract), so the forwarded clock is defined where it leaves the partition.
# The flat timing reads the partition's own clocks instead (flow/flat).
create_generated_clock -name res_clk_pin -source [get_ports core_clk] -divide_by 2 -invert [get_pins u_core/res_clk]
# data and forwarded clock share every edge and its jitter, as at the pad
set_clock_uncertainty 0.05 [get_clocks res_clk_pin]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks res_clk_pin]
}

# result port
# data leave the partition on the falling edge of res_clk_pin, which is the falling edge of res_clk at
# the pad, so setup and hold are both checked against that same edge; the bench's same_edge_result
# assertion holds the outputs to changes near the falling edge only
set result_outputs [get_ports {res_data[*] res_valid}]
set_multicycle_path -setup 0 -from [get_clocks res_clk_pin] -to $result_outputs
set_multicycle_path -hold -1 -from [get_clocks res_clk_pin] -to $result_outputs
