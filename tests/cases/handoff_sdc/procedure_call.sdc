# Hand-off SDC that still asks the sign-off's budget procedure for its budget
create_clock -name CORECLK -period 200 [get_ports clk]
set_input_delay [at_mean_arrival 20] -clock CORECLK [get_ports d]
set_output_delay 30 -clock CORECLK [get_ports q]
