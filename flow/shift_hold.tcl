# HOLD REPAIR IN SHIFT MODE
#
# The flow repairs timing in the functional mode, where the paths between the core and the
# ring-side flops are asynchronous and have no hold check. In shift mode the clock mux puts the
# ring slave on clk, so the same paths become synchronous and need hold (they read -11.5 ps after
# the tree of run base). This stage reads the clock-tree database with the shift constraints alone,
# in a session of its own, repairs hold there with the flow's margin and writes the database back.
# Hold buffers on these paths add a few picoseconds to paths that the functional mode bounds by a
# whole core cycle, so functional setup is not at risk; the next stage times it again.
#
# Run through the flow's `run` target, which sets the flow's environment.
source $::env(SCRIPTS_DIR)/load.tcl

set results $::env(RESULTS_DIR)
file copy -force $::env(AXC_ROOT)/constraints/axc_shift.sdc $results/4_shift.sdc
set ::clock_tree_built 1
load_design 4_1_cts.odb 4_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

puts "shift hold: before repair"
report_worst_slack -min -digits 1
report_tns -digits 1

# The scan links take a margin of their own, measured for them alone (doc/physical.rst), and every
# other path then the flow's margin.
repair_timing -hold -hold_margin $::env(AXC_SCAN_HOLD_MARGIN) -verbose
source $::env(AXC_ROOT)/flow/scan_links.tcl
set_false_path -hold -to [scan_link_pins]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "shift hold: after repair"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$worst < 0} {
  puts "shift hold: [format %.1f $worst] ps remain after repair"
}

orfs_write_db $results/4_2_shift_hold.odb
file copy -force $results/4_2_shift_hold.odb $results/4_cts.odb
