# TIMING AND SLEW ECO ON THE ROUTED DATABASE
#
# Run through the flow's `run` target, with ECO_IN (routed database, fillers included), ECO_OUT,
# ECO_STATUS (file that receives "repaired" or "unchanged"), ECO_REROUTED (file that receives the
# names of the nets whose routing changed), ECO_MODE (func or shift), ECO_SETUP
# and ECO_HOLD (1 to repair), ECO_SLEW (1 to repair data and clock slew), and sign-off's
# extraction of ECO_IN at each corner in ECO_SPEF_SLOW, ECO_SPEF_FAST and ECO_SPEF_TYP.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# LIBRARIES
# The flow's slow and fast corners, and the typical one, at which sign-off limits the slew at
# clock pins. The typical files are the slow ones' typical twins in the platform's folder.
define_corners slow fast typ
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
foreach lib $::env(SLOW_LIB_FILES) {
  set typ [string map {_SS_ _TT_} $lib]
  if {![file exists $typ]} {
    error "eco: no typical library for $lib"
  }
  read_liberty -corner typ $typ
}

# LOAD
set mode $::env(ECO_MODE)
set sdc [dict get [list func $::env(AXC_ROOT)/flow/axc_flow.sdc shift $::env(AXC_ROOT)/constraints/axc_shift.sdc] $mode]

read_db $::env(ECO_IN)
source $::env(LAYER_PARASITICS_FILE)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
read_spef -corner typ $::env(ECO_SPEF_TYP)
# The SDC places its port delays at the register whose clock arrives nearest the mean, so it is
# read after the parasitics. Read before them, it chose a register that the extraction puts 68 ps
# after the mean, and the round saw a setup miss of -19.3 ps that sign-off did not (run eco5).
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
# Nets that the repair changes are estimated from placement. Estimates from global routes stopped
# the repair with RSZ-0074, since the global router skips routed nets.
est::set_parasitics_src placement
set_dont_use $::env(DONT_USE_CELLS)
# Buffers that a round adds stay at BUFx12f or smaller. In run full17 the slew round put eight
# BUFx24 among the locked cells, and the router left 76 markers, 63 of them within 12 um of those
# buffers, through 64 iterations of a whole-block route; the flow's own 27 BUFx24 route clean.
set_dont_use [get_lib_cells {BUFx24_ASAP7_75t_* BUFx16f_ASAP7_75t_*}]

# Sign-off's limit on the slew at a clock pin of a register or SRAM, at the typical corner, in the
# library's unit (ps), and the target that the clock round repairs to: the new wires are only
# estimated here, so it keeps 10 ps from the limit.
set clock_slew_limit 60.0
set clock_slew_target 50.0

# Clock pins of registers and SRAMs whose slew at the typical corner exceeds LIMIT.
proc clock_slew_pins {limit} {
  array set keys {-scenes typ}
  set scenes [sta::parse_scenes_or_all keys]
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set worst 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge $scenes max 0 3]
        if {![string is double -strict $slew]} {
          error "eco: unreadable slew '$slew' at [get_full_name $pin]"
        }
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {$worst > $limit} {
      lappend pins [list $pin $worst]
    }
  }
  return $pins
}

proc report_state {when} {
  puts "eco $::mode: $when"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "eco $::mode: [sta::max_slew_violation_count] pins over their slew limit, [sta::max_capacitance_violation_count] over their capacitance limit"
  set clock_pins [clock_slew_pins $::clock_slew_limit]
  puts "eco $::mode: [llength $clock_pins] clock pins over $::clock_slew_limit ps of slew at the typical corner"
  foreach item [lsort -real -decreasing -index 1 $clock_pins] {
    puts "eco $::mode:   [get_full_name [lindex $item 0]] [format %.1f [lindex $item 1]] ps"
  }
}
report_state "before"

proc write_status {word} {
  set file [open $::env(ECO_STATUS) w]
  puts $file $word
  close $file
}

# HOLD KEPT FOR THE CHIP
# Sign-off's hold bar is 0. The block keeps hold_keep ps above it, because the chip's flat timing
# reads the block with the top's own clock and input slews, which can take a few picoseconds of
# hold inside the block, and a hard block cannot be repaired from the top. A round repairs hold to
# hold_target: the changed nets are only estimated, and in run full4 sign-off read the round's
# +4.7 ps as +3.7 ps.
set hold_keep 6.0
set hold_target 10.0

# NOTHING TO REPAIR
set setup_miss [expr {$::env(ECO_SETUP) && [sta::time_sta_ui [sta::worst_slack_cmd max]] < 0}]
set hold_miss [expr {$::env(ECO_HOLD) && [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_keep}]
set slew_miss [expr {$::env(ECO_SLEW) && ([sta::max_slew_violation_count] > 0
  || [sta::max_capacitance_violation_count] > 0)}]
set clock_miss [expr {$::env(ECO_SLEW) && [llength [clock_slew_pins $clock_slew_limit]] > 0}]
if {!$setup_miss && !$hold_miss && !$slew_miss && !$clock_miss} {
  puts "eco $mode: no setup miss, no hold slack under $hold_keep ps, no slew or clock slew miss, nothing to repair; the database passes through unchanged"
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

# CLOCK SLEW
# The tree builder's clusters can hold a register far from the rest (run full3: a leaf of the
# solver's gated clock reached solver.scan_pipe[2] 150 um away, 110 ps at the typical corner). Such
# a register moves to another leaf of the same gate or root, within 40 um of it, whose driver
# switches nearest in time to its own leaf's; its arrival then falls by the long wire's delay and
# stays near the mean, which the port registers need (a buffer in series put
# east_pipe.decision[3] 56 ps after the mean in run eco4, against 44 ps allowed). With no such
# leaf, the far registers of a leaf, on each side of its driver, get a buffer halfway between the
# driver and their centroid. The setup and hold rounds below see the new arrivals.
proc center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# The first driver above a clock net that is not a buffer: a clock gate, a mux or the port.
proc clock_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "port [$net getName]"
    }
    set inst [$driver getInst]
    if {![regexp {^BUFx} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

set clock_nets_touched {}
if {$clock_miss} {
  set block [ord::get_db_block]
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set name [$net getName]
    if {[dict exists $leaves $name]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]]} continue
    set sta_net [get_nets -of_objects $pin]
    set driver_pin [get_pins -of_objects $sta_net -filter "direction==output"]
    dict set leaves $name [list [clock_source $net] [center [$driver getInst]] \
      [get_property $driver_pin arrival_max_rise] $sta_net]
  }

  set buffered {}
  set moved 0
  foreach item [clock_slew_pins $clock_slew_target] {
    set pin [lindex $item 0]
    set pin_name [get_full_name $pin]
    set old [[[sta::sta_to_db_pin $pin] getNet] getName]
    lassign [center [sta::sta_to_db_inst [$pin instance]]] x y
    if {![dict exists $leaves $old]} {
      error "eco $mode: $pin_name is on clock net $old, which no buffer drives"
    }
    lassign [dict get $leaves $old] source - arrival
    set best ""
    set best_gap 0.0
    dict for {name leaf} $leaves {
      lassign $leaf other_source location other_arrival
      if {$name eq $old || $other_source ne $source} continue
      lassign $location driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > 40.0} continue
      set gap [expr {abs($other_arrival - $arrival)}]
      if {$best eq "" || $gap < $best_gap} {
        set best $name
        set best_gap $gap
      }
    }
    if {$best eq ""} {
      dict lappend buffered $old [list $pin $x $y]
      continue
    }
    if {![disconnect_pin [lindex [dict get $leaves $old] 3] $pin]
        || ![connect_pin [lindex [dict get $leaves $best] 3] $pin]} {
      error "eco $mode: $pin_name could not be moved from $old to $best"
    }
    lappend clock_nets_touched $old $best
    incr moved
    puts "eco $mode: $pin_name ([format %.1f [lindex $item 1]] ps) moves from $old to $best, whose driver is [format %.1f $best_gap] ps apart"
  }

  set count 0
  dict for {net_name items} $buffered {
    lassign [lindex [dict get $leaves $net_name] 1] driver_x driver_y
    set sides {}
    foreach item $items {
      dict lappend sides [expr {[lindex $item 1] < $driver_x ? "west" : "east"}] $item
    }
    dict for {side group} $sides {
      set sum_x 0.0
      set sum_y 0.0
      foreach item $group {
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
      }
      set n [llength $group]
      set x [expr {($driver_x + $sum_x / $n) / 2.0}]
      set y [expr {($driver_y + $sum_y / $n) / 2.0}]
      set name eco_clock_buffer_$count
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [lindex [dict get $leaves $net_name] 3] \
        -load_pins [lmap item $group {lindex $item 0}] -location [list $x $y] -buffer_name $name \
        -net_name eco_clock_net_$count
      puts "eco $mode: clock net $net_name: $name at ([format %.1f $x], [format %.1f $y]) drives [join [lmap item $group {get_full_name [lindex $item 0]}]]"
      incr count
    }
  }
  puts "eco $mode: $moved clock pins moved to another leaf, $count clock buffers inserted"
}

# DATA SLEW AND CAPACITANCE
# The flow's repair reads estimated parasitics, against which sign-off's extraction read up to
# 5 % more slew on a few long nets (run full3: 0.336 ns against the 0.32 ns limit). Here every
# unchanged net has the extraction, and the repair keeps 10 % from each limit, twice that gap.
# The repair also estimates the nets that the clock round changed, so the clock pins are read
# again after it.
if {$slew_miss || $clock_miss} {
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  puts "eco $mode: after the slew round, [sta::max_slew_violation_count] pins over their slew limit, [llength [clock_slew_pins $clock_slew_target]] clock pins over $clock_slew_target ps at the typical corner"
}

# The changed nets are only estimated here: in run eco2 a margin of 2 ps left two endpoints at
# -1.7 ps in sign-off's extraction of the result, so setup gets 10 ps.
set setup_miss [expr {$::env(ECO_SETUP) && [sta::time_sta_ui [sta::worst_slack_cmd max]] < 10}]
set hold_miss [expr {$::env(ECO_HOLD) && [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_target}]
if {$setup_miss} {
  repair_timing -setup -setup_margin 10 -skip_buffer_removal -skip_gate_cloning -skip_last_gasp -verbose
}
if {$hold_miss} {
  repair_timing -hold -hold_margin $hold_target -verbose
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
# A new cell keeps one free site on each side, so that its pins have room among the locked cells.
set fresh {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend fresh [sta::find_instance [$inst getName]]
  }
}
if {[llength $fresh]} {
  set_placement_padding -instances $fresh -left 1 -right 1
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
foreach name [lsort -unique $clock_nets_touched] {
  dict set touched $name [$block findNet $name]
}
puts "eco $mode: [llength $changed] instances new, resized or moved; [dict size $touched] nets to route again"
if {![dict size $touched]} {
  puts "eco $mode: the repair changed nothing; the database passes through unchanged"
  write_status unchanged
  exit
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion

# RULE WIRING
# The routing before the router runs, to find the nets that it rerouted and to give the nets with a
# rule their wiring back (see below).
source $::env(AXC_ROOT)/flow/def_routing.tcl
set routed_before $::env(RESULTS_DIR)/6_0_eco_${mode}_before.def
write_def $routed_before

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
# alone, stops it. Run full17's functional round stopped so on an untouched flop's SE pin, with
# BUFx24 and again with BUFx12f as the new buffers, and the whole-block route that followed stalled
# at 76 and 82 markers around the changed nets. So the nets of the named pins first lose their
# wires too and the changed nets are routed again, twice at most (as the flow's notes on ECOs
# advise); only then is every signal wire but the clock trunks' taken up and the whole block routed
# globally and in detail again, which gives every pin fresh access (run full7).
set drc_report $::env(REPORTS_DIR)/eco_${mode}_drc.rpt
set kept {}
foreach {net rule} $trunks {
  dict set kept $net 1
}
set attempts 0
file delete $drc_report
while {[catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]} {
  if {![regexp {DRT-1231} $message]} {
    error "eco $mode: detailed routing failed: $message"
  }
  incr attempts
  set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
  set text [read $log]
  close $log
  set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $text]]
  if {![llength $pins]} {
    error "eco $mode: detailed routing stopped on a pin without access, and the log names none"
  }
  if {$attempts <= 2} {
    global_route -start_incremental
    set cleared {}
    foreach line $pins {
      regexp {Pin (\S+) does not have access point} $line -> pin
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "eco $mode: no instance for the pin $pin that the router names"
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL"} {
        error "eco $mode: no pin $pin in the database"
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $kept $net]} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend cleared [$net getName]
    }
    global_route -end_incremental -allow_congestion
    puts "eco $mode: routing stopped on pins without access ([join $pins {, }]); their nets ([join [lsort -unique $cleared] {, }]) lose their wires and the changed nets are routed again"
  } elseif {$attempts == 3} {
    set cleared 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [dict exists $kept $net] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    puts "eco $mode: routing stopped on pins without access ([join $pins {, }]); $cleared nets lose their wires and the block is routed again"
    global_route -allow_congestion
  } else {
    error "eco $mode: detailed routing failed again on pins without access: $message"
  }
  file delete $drc_report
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

# The router rewrites every wire under the default rule while the rules are off, even one that it
# left in place, which took every net's wiring off its rule in release 1.4 (run eco8). A net with a
# rule whose geometry the router kept gets its routing from before back, under its rule; one that
# it moved stops the ECO. A net counts as rerouted when its routing differs from before.
set routed_after $::env(RESULTS_DIR)/6_0_eco_${mode}_after.def
write_def $routed_after
set names {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set names [$net getName] 1
  }
}
set before_statements [net_statements $routed_before $names]
set after_statements [net_statements $routed_after $names]
proc geometry {name statement} {
  set tokens [regexp -all -inline {\S+} $statement]
  if {[lsearch -exact $tokens ROUTED] < 0} {
    return ""
  }
  set kept {}
  set skip 0
  foreach token [routing_tokens $name $tokens] {
    if {$skip} {
      set skip 0
      continue
    }
    if {$token eq "TAPER"} continue
    if {$token eq "TAPERRULE"} {
      set skip 1
      continue
    }
    lappend kept $token
  }
  return $kept
}
set rerouted {}
set moved_rules {}
set restored 0
dict for {name -} $names {
  if {![dict exists $after_statements $name]} {
    error "eco $mode: $name is not in $routed_after"
  }
  set before_statement [expr {[dict exists $before_statements $name] ? [dict get $before_statements $name] : ""}]
  set same [expr {[geometry $name $before_statement] eq [geometry $name [dict get $after_statements $name]]}]
  if {!$same} {
    lappend rerouted $name
  }
  set net [$block findNet $name]
  if {[$net getNonDefaultRule] eq "NULL"} continue
  if {!$same} {
    lappend moved_rules $name
    continue
  }
  # A ruled net without wiring (trial fan1: clock_tap_7, its driver alone) has nothing to give back;
  # destroying its missing wire crashed the session.
  if {[geometry $name $before_statement] eq ""} continue
  odb::dbWire_destroy [$net getWire]
  encode_routing $net [regexp -all -inline {\S+} $before_statement]
  incr restored
}
set handle [open $::env(ECO_REROUTED) w]
puts $handle [join $rerouted \n]
close $handle
puts "eco $mode: [llength $rerouted] nets rerouted, $restored nets given their routing under their rule back"
if {[llength $moved_rules]} {
  error "eco $mode: the router moved [llength $moved_rules] nets with a rule: [join $moved_rules { }]"
}

# FINISH
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

report_state "after (placement estimates on the changed nets, extraction on the rest)"
orfs_write_db $::env(ECO_OUT)
write_status repaired
