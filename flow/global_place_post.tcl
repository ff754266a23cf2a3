source $::env(AXC_ROOT)/flow/scan_stitch.tcl

# Cells added since the grid was built (port, repair and scan buffers) take their supplies here.
global_connect

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
source $::env(AXC_ROOT)/flow/check_placed.tcl
