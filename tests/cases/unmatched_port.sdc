# Bad input for the flow's constraint check: a port that the netlist lacks.
create_clock -name clk -period 1176 [get_ports clk]
set_input_delay -clock clk -max 590 [get_ports redirect_target]
