# result port arcs of the partition for one corner
# write_timing_model writes no arc for outputs launched by a clock generated inside the block, so the
# views have none for res_valid and the functional res_data, and only arcs of res_clk to itself. This
# session measures what result_arcs.py writes in their place: the delay from core_clk to res_clk, and
# from the falling res_clk edge at the pin to each data output, for each output load.
foreach lib $::env(PSI_ARCS_LIBS) {
  read_liberty $lib
}
read_db $::env(PSI_ARCS_ODB)
# views of the placed database have estimated parasitics, as write_timing_model's
if { $::env(PSI_ARCS_SPEF) != "" } {
  read_spef $::env(PSI_ARCS_SPEF)
} else {
  source $::env(PSI_ARCS_RC)
  estimate_parasitics -placement
}
set out [open $::env(PSI_ARCS_OUT) w]
set period 8.695
set loads {0.001 0.02 0.05 0.1 0.2 0.4 0.8}
puts $out "loads\t$loads"

# functional clocks without derates or uncertainty, as the views are written
create_clock -name core_clk -period $period [get_ports core_clk]
create_generated_clock -name res_clk_int -source [get_ports core_clk] -divide_by 2 [get_pins {u_tx?u_res_clk_buf?u_cell/X}]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set result_ports [get_ports {res_data[*] res_valid}]
set clock_port [sta::get_port_pin [get_ports res_clk]]
report_worst_slack -max -digits 3

proc measure { pin what } {
  set value [get_property $pin $what]
  if { $value == "" || $value == "INF" || $value == "-INF" } {
    utl::error FLW 321 "no $what at [get_full_name $pin]"
  }
  return $value
}

# res_clk falls with the rising edge of res_clk_int at time 0 and rises with its falling edge, one period later
foreach load $loads {
  set_load $load [get_ports res_clk]
  set_load $load $result_ports
  puts $out [join [list clock $load [measure $clock_port arrival_max_fall] \
    [expr { [measure $clock_port arrival_max_rise] - $period }] \
    [measure $clock_port slew_max_fall] [measure $clock_port slew_max_rise]] \t]
  foreach port $result_ports {
    set pin [sta::get_port_pin $port]
    puts $out [join [list data [get_full_name $port] $load [measure $pin arrival_max_rise] \
      [measure $pin arrival_max_fall] [measure $pin slew_max_rise] [measure $pin slew_max_fall]] \t]
  }
}

# res_ready is sampled where res_clk_int falls: its delay to the sampling flip-flop and that flip-flop's
# clock arrival, measured from an input delay of 0 against core_clk, and the flip-flop's setup and hold times
set_input_delay 0 -clock core_clk [get_ports res_ready]
set endpoints {}
foreach path [find_timing_paths -from [get_ports res_ready] -path_delay max -group_path_count 100 -endpoint_path_count 1] {
  lappend endpoints [get_property $path endpoint]
}
if { ![llength $endpoints] } {
  utl::error FLW 323 "no timed path from res_ready"
}
foreach endpoint $endpoints {
  set inst [sta::sta_to_db_inst [$endpoint instance]]
  set clock_pin [get_pins [$inst getName]/CLK]
  sta::redirect_string_begin
  report_checks -to $endpoint -path_delay max -digits 5
  set setup_report [sta::redirect_string_end]
  sta::redirect_string_begin
  report_checks -to $endpoint -path_delay min -digits 5
  set hold_report [sta::redirect_string_end]
  if { ![regexp {(-?[0-9.]+)\s+[-0-9.]+\s+library setup time} $setup_report -> setup_time]
       || ![regexp {(-?[0-9.]+)\s+[-0-9.]+\s+library hold time} $hold_report -> hold_time] } {
    utl::error FLW 322 "no library setup or hold time at [get_full_name $endpoint]"
  }
  puts $out [join [list ready [get_full_name $endpoint] [measure $endpoint arrival_max_rise] \
    [measure $endpoint arrival_max_fall] [measure $endpoint arrival_min_rise] [measure $endpoint arrival_min_fall] \
    [expr { [measure $clock_pin arrival_max_rise] - $period }] [expr { [measure $clock_pin arrival_min_rise] - $period }] \
    [expr { -$setup_time }] $hold_time] \t]
}

# in test mode res_clk is core_clk through the result clock multiplexer
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
foreach load $loads {
  set_load $load [get_ports res_clk]
  puts $out [join [list test_clock $load [measure $clock_port arrival_max_rise] \
    [expr { [measure $clock_port arrival_max_fall] - $period / 2 }] \
    [measure $clock_port slew_max_rise] [measure $clock_port slew_max_fall]] \t]
}
close $out
