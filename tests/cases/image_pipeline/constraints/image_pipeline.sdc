source /opt/signoff/sdc.tcl

set proc_period 1360
set sensor_period 1250
set reg_period 2500

# clocks
create_clock -name proc_clk -period $proc_period [get_ports proc_clk]
create_clock -name sensor_clk -period $sensor_period [get_ports sensor_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the line buffer macros have one timing view for every corner, so they take a wider derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# drivers and loads
set clock_ports [get_ports {proc_clk sensor_clk reg_clk}]
set reset_ports [get_ports {proc_rst_n sensor_rst_n reg_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# sensor interface
set sensor_inputs [get_ports {pix_valid pix_data* pix_frame_start pix_line_end}]
set outside [at_mean_arrival sensor_clk]
set_input_delay {*}$outside -max [expr {0.30 * $sensor_period}] $sensor_inputs
set_input_delay {*}$outside -min 0 $sensor_inputs
set_output_delay {*}$outside -max [expr {0.30 * $sensor_period}] [get_ports pix_ready]
set_output_delay {*}$outside -min 0 [get_ports pix_ready]

# output interface
set proc_outputs [get_ports {out_valid out_data* out_frame_start out_line_end}]
set outside [at_mean_arrival proc_clk]
set_input_delay {*}$outside -max [expr {0.30 * $proc_period}] [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max [expr {0.30 * $proc_period}] $proc_outputs
set_output_delay {*}$outside -min 0 $proc_outputs

# register bus interface
set reg_inputs [get_ports {reg_valid reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ready reg_resp_valid reg_rdata*}]
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max [expr {0.30 * $reg_period}] $reg_inputs
set_input_delay {*}$outside -min 0 $reg_inputs
set_output_delay {*}$outside -max [expr {0.30 * $reg_period}] $reg_outputs
set_output_delay {*}$outside -min 0 $reg_outputs

# resets are asserted at any time and reach each domain through a synchronizer, so the raw reset only
# needs a bound to the synchronizers' capture stages
set_max_delay -ignore_clock_latency $proc_period -from $reset_ports
set_false_path -hold -from $reset_ports

# pixel fifo: the gray pointers change one bit a write or read, and their bits must reach the
# synchronizer within the writer's period, so each is bounded by the shorter of the two periods
set_max_delay -ignore_clock_latency $sensor_period -from [get_cells u_pixel_fifo.write_gray*] -to [get_clocks proc_clk]
set_false_path -hold -from [get_cells u_pixel_fifo.write_gray*] -to [get_clocks proc_clk]
set_max_delay -ignore_clock_latency $sensor_period -from [get_cells u_pixel_fifo.read_gray*] -to [get_clocks sensor_clk]
set_false_path -hold -from [get_cells u_pixel_fifo.read_gray*] -to [get_clocks sensor_clk]

# reset flags: a side clears its pointer or toggle one of its cycles after raising its flag, so the flag
# must arrive within that cycle; the shorter period serves both fifo flags
set_max_delay -ignore_clock_latency $sensor_period -from [get_cells u_sensor_side_reset.align*] -to [get_clocks proc_clk]
set_false_path -hold -from [get_cells u_sensor_side_reset.align*] -to [get_clocks proc_clk]
set_max_delay -ignore_clock_latency $sensor_period -from [get_cells u_pixel_fifo.read_flag*] -to [get_clocks sensor_clk]
set_false_path -hold -from [get_cells u_pixel_fifo.read_flag*] -to [get_clocks sensor_clk]
set_max_delay -ignore_clock_latency $proc_period -from [get_cells u_reg_side_reset.align*] -to [get_clocks proc_clk]
set_false_path -hold -from [get_cells u_reg_side_reset.align*] -to [get_clocks proc_clk]

# pixel fifo: a word is written at least one processing period before its pointer leaves the
# synchronizer, so its read path is bounded by that period
set_max_delay -ignore_clock_latency $proc_period -from [get_cells u_pixel_fifo.storage*] -to [get_clocks proc_clk]
set_false_path -hold -from [get_cells u_pixel_fifo.storage*] -to [get_clocks proc_clk]

# register crossing: the request toggle passes a three-stage synchronizer and the acknowledge a
# two-stage one, and the bound keeps each toggle's latency within one period of the receiving clock
set_max_delay -ignore_clock_latency $proc_period -from [get_cells u_register_crossing.request_toggle*] -to [get_clocks proc_clk]
set_false_path -hold -from [get_cells u_register_crossing.request_toggle*] -to [get_clocks proc_clk]
set_max_delay -ignore_clock_latency $proc_period -from [get_cells u_register_crossing.acknowledge_toggle*] -to [get_clocks reg_clk]
set_false_path -hold -from [get_cells u_register_crossing.acknowledge_toggle*] -to [get_clocks reg_clk]

# register crossing: the held access is stable from the request toggle until the acknowledge returns,
# and the returned data from before the acknowledge toggles, so each is bounded by one period of its reader
set_max_delay -ignore_clock_latency $proc_period -from [get_cells u_register_crossing.access_*] -to [get_clocks proc_clk]
set_false_path -hold -from [get_cells u_register_crossing.access_*] -to [get_clocks proc_clk]
set_max_delay -ignore_clock_latency $proc_period -from [get_cells u_register_crossing.returned_rdata*] -to [get_clocks reg_clk]
set_false_path -hold -from [get_cells u_register_crossing.returned_rdata*] -to [get_clocks reg_clk]
