# Small partition case, one core clock, the constraints that sign-off reads
create_clock -name CORECLK -period 200 [get_ports clk]
set_input_delay 20 -clock CORECLK [get_ports d]
set_output_delay 30 -clock CORECLK [get_ports q]
