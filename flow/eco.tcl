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
# Only new and resized cells may move: the others are locked while the changed ones are legalized,
# so that their neighbours keep their routed pin access.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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

# A pin that the router finds without access (DRT-1231) loses its nets' wires, and routing runs
# again, at most three times.
set_propagated_clock [all_clocks]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_${mode}_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    break
  }
  if {$attempt >= 3 || ![regexp {DRT-1231} $message]} {
    error "eco $mode: detailed routing failed: $message"
  }
  set log [open $::env(LOG_DIR)/6_0_eco_${mode}.log]
  set text [read $log]
  close $log
  set pins {}
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    lappend pins $pin
  }
  if {![llength $pins]} {
    error "eco $mode: detailed routing stopped on a pin without access, and the log names none"
  }
  set cleared 0
  foreach pin [lsort -unique $pins] {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  puts "eco $mode: routing stopped on pins without access; $cleared nets lose their wires, attempt [expr {$attempt + 1}]"
  # Global routing gives guides to the nets without wires and skips the others.
  global_route -allow_congestion
}
if {![design_is_routed]} {
  error "eco $mode: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_state "after (global-route estimates on the changed nets)"
orfs_write_db $::env(ECO_OUT)
