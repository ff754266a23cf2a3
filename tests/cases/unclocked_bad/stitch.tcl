read_db $::env(UNCLOCKED_BAD)
set ::env(RESULTS_DIR) $::env(UNCLOCKED_WORK)
set ::env(AXC_SCAN_CHAINS) 8
set ::env(AXC_SYNC_FIRST) {*.first_stage*}
source $::env(AXC_ROOT)/flow/scan_stitch.tcl
