# TIMING ECO ON THE ROUTED DATABASE
#
# One round in one mode: the routed database is read with sign-off's extracted parasitics at both
# corners, timing is repaired, the changed cells are legalized, the nets whose pins changed or
# moved lose their wires, and global and detailed routing reroute them incrementally; fill and
# supply connections are then restored. Run through the flow's `run` target (flow environment).
#
# Environment:
#   ECO_IN      routed database (fillers included)
#   ECO_OUT     database to write
#   ECO_MODE    func or shift: the constraints read (flow/axc_flow.sdc or constraints/axc_shift.sdc)
#   ECO_SPEF    SPEF of ECO_IN from sign-off's extraction
#   ECO_SETUP   1 to repair setup
#   ECO_HOLD    1 to repair hold
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode $::env(ECO_MODE)
set sdc [dict get [list func $::env(AXC_ROOT)/flow/axc_flow.sdc shift $::env(AXC_ROOT)/constraints/axc_shift.sdc] $mode]

read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
# The nets keep their extracted parasitics; those that the repair changes are estimated from
# placement. (The global router skips routed nets, so estimates from global routes stopped the
# repair with RSZ-0074, and estimating from placement before reading the SPEF gave EST-0104.)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
est::set_parasitics_src placement
set_dont_use $::env(DONT_USE_CELLS)

proc report_state {when} {
  puts "eco $::mode: $when"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
report_state "before"

# Placement and master of every instance, to find what the repair touched.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# The global router is started so that it follows the nets that the repair changes; it routes no
# net here, since it skips the routed ones. Buffer removal and gate cloning are left out: both
# crashed in this session (a Steiner tree from global routes, and a dirty net of the global router).
remove_fillers
global_route
global_route -start_incremental
if {$::env(ECO_SETUP)} {
  repair_timing -setup -setup_margin 2 -skip_buffer_removal -skip_gate_cloning -skip_last_gasp -verbose
}
if {$::env(ECO_HOLD)} {
  repair_timing -hold -hold_margin 4 -verbose
}
detailed_placement
check_placement -verbose

# Nets of new, moved or resized instances are routed again.
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco $mode: $changed instances new, moved or resized; [dict size $touched] nets to route again"
# The detailed router keeps the wires that are left and routes the nets that lost theirs.
global_route -end_incremental -allow_congestion

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_${mode}_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "eco $mode: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_state "after (global-route estimates on the changed nets)"
orfs_write_db $::env(ECO_OUT)
