source /opt/signoff/sdc.tcl

set proc_period 800
set bus_period 2500

# clocks
create_clock -name proc_clk -period $proc_period [get_ports proc_clk]
create_clock -name bus_clk -period $bus_period [get_ports bus_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the code table macros have one timing view for every corner, so they take a wider derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# symbol input
set symbol_inputs [get_ports {in_valid in_symbols* in_count in_last}]
set outside [at_mean_arrival proc_clk]
set_input_delay {*}$outside -max [expr {0.30 * $proc_period}] $symbol_inputs
set_input_delay {*}$outside -min 0 $symbol_inputs
set_output_delay {*}$outside -max [expr {0.30 * $proc_period}] [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# code output
set code_outputs [get_ports {out_valid out_data* out_bits* out_last}]
set_input_delay {*}$outside -max [expr {0.30 * $proc_period}] [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max [expr {0.30 * $proc_period}] $code_outputs
set_output_delay {*}$outside -min 0 $code_outputs

# register bus
set bus_inputs [get_ports {bus_valid bus_write bus_addr* bus_wdata*}]
set bus_outputs [get_ports {bus_ready bus_resp_valid bus_rdata*}]
set outside [at_mean_arrival bus_clk]
set_input_delay {*}$outside -max [expr {0.30 * $bus_period}] $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set_output_delay {*}$outside -max [expr {0.30 * $bus_period}] $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# resets are asserted at any time and reach each domain through a synchronizer, so the raw reset only
# needs a bound to the synchronizers' capture stages
set reset_ports [get_ports {proc_rst_n bus_rst_n}]
set_max_delay -ignore_clock_latency $proc_period -from $reset_ports
set_false_path -hold -from $reset_ports

# reset flag: the bus side clears its request toggle one bus cycle after raising the flag, so the flag
# is bounded by one processing period
set_max_delay -ignore_clock_latency $proc_period -from [get_cells u_bus_side_reset.align*] -to [get_clocks proc_clk]
set_false_path -hold -from [get_cells u_bus_side_reset.align*] -to [get_clocks proc_clk]

# register crossing: the request toggle passes a three-stage synchronizer and the acknowledge a
# two-stage one, and the bound keeps each toggle's latency within one processing period
set_max_delay -ignore_clock_latency $proc_period -from [get_cells u_register_crossing.request_toggle*] -to [get_clocks proc_clk]
set_false_path -hold -from [get_cells u_register_crossing.request_toggle*] -to [get_clocks proc_clk]
set_max_delay -ignore_clock_latency $proc_period -from [get_cells u_register_crossing.acknowledge_toggle*] -to [get_clocks bus_clk]
set_false_path -hold -from [get_cells u_register_crossing.acknowledge_toggle*] -to [get_clocks bus_clk]

# register crossing: the held access is stable from the request toggle until the acknowledge returns,
# and the returned data from before the acknowledge toggles, so each is bounded by one processing period
set_max_delay -ignore_clock_latency $proc_period -from [get_cells u_register_crossing.access_*] -to [get_clocks proc_clk]
set_false_path -hold -from [get_cells u_register_crossing.access_*] -to [get_clocks proc_clk]
set_max_delay -ignore_clock_latency $proc_period -from [get_cells u_register_crossing.returned_rdata*] -to [get_clocks bus_clk]
set_false_path -hold -from [get_cells u_register_crossing.returned_rdata*] -to [get_clocks bus_clk]
