create_clock -name clk -period 258 [get_ports clk]
set_input_delay 40 -clock clk [get_ports {d_crit d_long d_short}]
set_output_delay 0 -clock clk [get_ports {q_crit q_long q_short}]
