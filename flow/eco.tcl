# TIMING ECO ON THE ROUTED DATABASE
#
# Run through the flow's `run` target, with ECO_IN (routed database, fillers included), ECO_OUT,
# ECO_STATUS (file that receives "repaired" or "unchanged"), ECO_MODE (func or shift), ECO_SETUP
# and ECO_HOLD (1 to repair), and sign-off's extraction of ECO_IN at each corner in ECO_SPEF_SLOW
# and ECO_SPEF_FAST.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# LOAD
set mode $::env(ECO_MODE)
set sdc [dict get [list func $::env(AXC_ROOT)/flow/axc_flow.sdc shift $::env(AXC_ROOT)/constraints/axc_shift.sdc] $mode]

read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
# Nets that the repair changes are estimated from placement. Estimates from global routes stopped
# the repair with RSZ-0074, since the global router skips routed nets.
est::set_parasitics_src placement
set_dont_use $::env(DONT_USE_CELLS)

proc report_state {when} {
  puts "eco $::mode: $when"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
report_state "before"

proc write_status {word} {
  set file [open $::env(ECO_STATUS) w]
  puts $file $word
  close $file
}

# NOTHING TO REPAIR
set setup_miss [expr {$::env(ECO_SETUP) && [sta::worst_slack_cmd max] < 0}]
set hold_miss [expr {$::env(ECO_HOLD) && [sta::worst_slack_cmd min] < 0}]
if {!$setup_miss && !$hold_miss} {
  puts "eco $mode: no setup or hold miss, nothing to repair; the database passes through unchanged"
  write_status unchanged
  exit
}

# REPAIR
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# The global router only follows the nets that the repair changes: it skips the routed ones.
# Buffer removal and gate cloning crashed on a routed database, so both are left out.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route
global_route -start_incremental
# The changed nets are only estimated here: in run eco2 a margin of 2 ps left two endpoints at
# -1.7 ps in sign-off's extraction of the result, so setup gets 10 ps.
if {$setup_miss} {
  repair_timing -setup -setup_margin 10 -skip_buffer_removal -skip_gate_cloning -skip_last_gasp -verbose
}
if {$hold_miss} {
  repair_timing -hold -hold_margin 4 -verbose
}

# LEGALIZE
# Unchanged cells are locked, clock buffers and gates among them, so only new and resized cells
# move and every other cell keeps its routed pin access.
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

# CHANGES
set touched {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    lappend changed "new      $name $master"
  } else {
    lassign [dict get $before $name] location old_master
    if {$old_master ne $master} {
      lappend changed "resized  $name $old_master -> $master"
    } elseif {$location ne [$inst getLocation]} {
      lappend changed "moved    $name $master"
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach line $changed {
  puts "eco $mode: $line"
}
puts "eco $mode: [llength $changed] instances new, resized or moved; [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion

# ROUTE
# The clock trunks lose their non-default rules while the router runs and get them back after.
# The router reads their routed pin access without the taper to the default rule, so it finds
# double spacing broken at every trunk pin next to a rail, rips the trunks up and cannot route
# them again (run full1: 55 markers, all between trunk nets and the M1 or M2 rails). Their wires
# are already at double spacing, so under the default rule they are clean and stay in place.
set trunks {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend trunks $net $rule
    $net setNonDefaultRule NULL
  }
}
puts "eco $mode: [expr {[llength $trunks] / 2}] nets routed without their non-default rule"

# A pin that the router finds without access (DRT-1231), even on a cell that the repair left
# alone, stops it. That cell's nets lose their wires too and routing starts again, up to three
# times.
set drc_report $::env(REPORTS_DIR)/eco_${mode}_drc.rpt
file delete $drc_report
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]} {
    break
  }
  if {$attempt >= 3 || ![regexp {DRT-1231} $message]} {
    error "eco $mode: detailed routing failed: $message"
  }
  set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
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
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco $mode: no instance for pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  puts "eco $mode: routing stopped on pins without access ([join [lsort -unique $pins]]); $cleared nets lose their wires, attempt [expr {$attempt + 1}]"
  global_route -allow_congestion
}

set markers [detailed_route_num_drvs]
puts "eco $mode: the router ends with $markers violations"
if {$markers != 0} {
  error "eco $mode: $markers routing violations remain, see $drc_report"
}
if {![design_is_routed]} {
  error "eco $mode: the design has unrouted nets"
}

foreach {net rule} $trunks {
  $net setNonDefaultRule $rule
}

# FINISH
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

report_state "after (placement estimates on the changed nets, extraction on the rest)"
orfs_write_db $::env(ECO_OUT)
write_status repaired
