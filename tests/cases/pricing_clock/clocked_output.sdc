create_clock -name clk -period 400 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {d d2}]
set_output_delay 330 -clock clk [get_ports q]
