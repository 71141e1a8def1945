create_clock -name clk -period 400 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]
set_input_delay 300 -clock clk -reference_pin [get_pins launch/CLK] [get_ports d2]
