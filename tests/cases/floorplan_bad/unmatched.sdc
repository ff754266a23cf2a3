# Names a port and a cell that axc does not have, so the placement checks must stop the flow.
set_case_analysis 0 [get_ports scan_enable]
set_disable_timing [get_cells ring_clock_mux.selector]
