# Flat timing case, functional mode

create_clock -name clk -period 1111 [get_ports clk]
set_input_delay 100 -clock clk [get_ports d]
set_output_delay 100 -clock clk [get_ports q]
