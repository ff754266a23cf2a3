source $::env(AXC_ROOT)/constraints/axc_func.sdc

# The flow leaves scan_en free, so that its hold into every SE pin and clock gate is repaired here.
# It only changes in shift, where clk runs at 5 ns, so its setup is bounded by that period and not
# by the core cycle. The bound keeps repair on its buffer chain, which took 4.0 ns at the slow
# corner in run full1.
unset_case_analysis [get_ports scan_en]
set_max_delay 5000 -from [get_ports scan_en]

# Nets of more than 32 loads are split by the flow's repair. In run full17 four placement-buffer
# nets of 64 to 115 loads read up to 341.6 ps of slew on sign-off's extraction against 320 ps,
# wire-dominated (an SLVT driver gave 339 ps), and the ECO's buffers on them could not be routed.
set_max_fanout 32 [current_design]
