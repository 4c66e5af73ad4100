# Slow hierarchy case, one core clock
create_clock -name CORECLK -period 200 [get_ports clk]
set_input_delay 0 -clock CORECLK [get_ports data_in]
set_output_delay 0 -clock CORECLK [get_ports data_out]
