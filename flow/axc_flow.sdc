source $::env(AXC_ROOT)/constraints/axc_func.sdc

# The flow leaves scan_en free, so that its hold into every SE pin and clock gate is repaired here.
# It only changes in shift, where clk runs at 5 ns, so its setup is bounded by that period and not
# by the core cycle. The bound keeps repair on its buffer chain, which took 4.0 ns at the slow
# corner in run full1.
unset_case_analysis [get_ports scan_en]
set_max_delay 5000 -from [get_ports scan_en]
