# Hand-off SDC whose input budget differs from the constraints by 5 ps
set_units -time ps -capacitance fF
create_clock -name CORECLK -period 200 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 25 -clock CORECLK [get_ports d]
set_output_delay 30 -clock CORECLK [get_ports q]
