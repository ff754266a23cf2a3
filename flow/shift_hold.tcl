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

# LINKS BETWEEN TAPS
# A link whose two flops hang below different clock taps reads more hold in this estimate than at
# sign-off: two such links that this step left at 13 ps read +3.9 and +7.6 ps in run int1, and the
# next link +9.5 ps. Links between taps take delay buffers ahead of SI, one a pass, until they
# reach AXC_SCAN_TAP_HOLD_MARGIN.
proc clock_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The clock tap above a clock net, or the net at the top of its tree when no tap drives it.
proc tap_of {net} {
  if {[dict exists $::taps $net]} {
    return [dict get $::taps $net]
  }
  set top $net
  set current $net
  while {$current ne "NULL"} {
    set driver [$current getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[regexp {^clock_tap_\d+_buffer$} [$inst getName]]} {
      set top $current
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || ![string match {BUF*} [[$inst getMaster] getName]] && ![string match {ICG*} [[$inst getMaster] getName]]} break
    set current [$input getNet]
    set top $current
  }
  dict set ::taps $net $top
  return $top
}

proc launch_flop {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set block [ord::get_db_block]
set leaf_margin $::env(AXC_SCAN_TAP_HOLD_MARGIN)
set ::taps {}
set between {}
foreach pin [scan_link_pins] {
  set capture [sta::sta_to_db_inst [$pin instance]]
  set launch [launch_flop [$capture findITerm SI]]
  if {$launch eq "" || [tap_of [clock_net_of $launch]] eq [tap_of [clock_net_of $capture]]} continue
  lappend between [get_full_name $pin]
}
set dbu [$block getDbUnitsPerMicron]
set added 0
set short {}
for {set pass 0} {$pass < 4} {incr pass} {
  set short {}
  foreach name $between {
    set slack [get_property [get_pins $name] slack_min]
    if {[string is double -strict $slack] && $slack < $leaf_margin} {
      lappend short $name
    }
  }
  if {![llength $short] || $pass == 3} break
  foreach name $short {
    set capture [[sta::sta_to_db_pin [get_pins $name]] getInst]
    lassign [$capture getLocation] x y
    insert_buffer -buffer_cell $::env(AXC_SCAN_TAP_HOLD_CELL) -load_pins [get_pins $name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name scan_tap_hold_$added \
      -net_name scan_tap_hold_net_$added
    incr added
  }
  estimate_parasitics -placement
  puts "shift hold: pass $pass, [llength $short] links between taps under $leaf_margin ps took a delay buffer each"
}
set short [llength $short]
puts "shift hold: [llength $between] links between taps, $added delay buffers added, $short still under $leaf_margin ps"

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
