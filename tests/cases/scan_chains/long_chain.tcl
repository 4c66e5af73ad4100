# One chain of three flops against a limit of two
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_limit 2
set functional_clock_ports {core_clk}
