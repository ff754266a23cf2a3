source $::env(AXC_ROOT)/constraints/axc_func.sdc

# The flow leaves scan_en free so that shift paths get hold repair. Sign-off times shift in its own
# mode at 5 ns, so here scan_en is held to its hold checks only and does not drive setup repair.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
