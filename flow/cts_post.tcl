# SRAM CLOCK GATES

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Nets of the ungated clk tree, from the port through buffers only.
set block [ord::get_db_block]
set tree {}
set parent {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  dict set tree $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ![dict exists $tree $output]} {
        dict set parent $output $net
        lappend queue $output
      }
    }
  }
}

# Each gate gets a buffer of its own beside it, so that no tree net with leaf buffers on it slows the
# gate's clock edge (up to 140.6 ps of slew at TT in run full6). The buffer starts on the net one
# level above the leaf that clocks the nearest flop and is moved by arrival below. The gate is
# upsized to keep the slew at the macro's clock pin low.
# Below the clock trunk (flow/clock_trunk.tcl) the feeds come from the nearest tap, because a feed
# on a net of a region's local tree loaded its delay stage and made the region's registers late.
proc nearest_tap {gate} {
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  for {set tap 0} {[info exists ::env(AXC_CLOCK_TAPS)] && $tap < $::env(AXC_CLOCK_TAPS)} {incr tap} {
    set net [[ord::get_db_block] findNet clock_tap_$tap]
    if {$net eq "NULL"} continue
    set driver [[driver_of $net] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set ::sram_clock_feeds {}
set feed_count 0
foreach gate $::sram_clock_gates {
  set master [[$gate getMaster] getName]
  regsub {^ICGx[0-9p]+(DC)?_} $master ICGx5_ stronger
  $gate swapMaster [[ord::get_db] findMaster $stronger]
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  set best_distance 0
  foreach net [dict keys $tree] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "clock tree: no register tree net for [$gate getName]"
  }
  if {[dict exists $parent $best]} {
    set best [dict get $parent $best]
  }
  set tap [nearest_tap $gate]
  if {$tap ne ""} {
    set best $tap
  }
  set feed [odb::dbInst_create $block [[ord::get_db] findMaster $::env(AXC_SRAM_CLOCK_BUFFER)] sram_clock_buffer_$feed_count]
  $feed setLocation $gate_x $gate_y
  $feed setPlacementStatus PLACED
  set feed_net [odb::dbNet_create $block sram_clock_$feed_count]
  $feed_net setSigType CLOCK
  [$feed findITerm Y] connect $feed_net
  [$gate findITerm CLK] connect $feed_net
  [$feed findITerm A] connect $best
  dict set ::sram_clock_feeds [$gate getName] $feed
  incr feed_count
}
global_connect
puts "clock tree: [llength $::sram_clock_gates] SRAM clock gates hung on the register tree"

# PORT BUDGETS

# Port delays count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
source $::env(AXC_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# FUNCTIONAL CLOCK GATES
# A tree buffer that drives one of the gated trees' clock gates alone can stand up to 94 um from
# the gate, which gave the covariance engine's gate 62.8 ps of slew at TT (run full7), and 65.3 ps
# with the buffer upsized in place (run full8). Moved beside the gate, it put the wire on its
# input and the engine's registers 23 ps later in the estimate. It is upsized and moved halfway,
# which split the wire (30.3 ps estimated, 5.5 ps later, trial t25).
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact $::sram_clock_gates $inst] >= 0} continue
  set net [[$inst findITerm CLK] getNet]
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set alone 1
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || $load eq $inst} continue
    foreach pin [$load getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set alone 0
      }
    }
  }
  if {!$alone} continue
  [$driver getInst] swapMaster [[ord::get_db] findMaster $::env(AXC_CLOCK_GATE_DRIVER)]
  lassign [$inst getLocation] gate_x gate_y
  lassign [[$driver getInst] getLocation] driver_x driver_y
  [$driver getInst] setLocation [expr {($gate_x + $driver_x) / 2}] [expr {($gate_y + $driver_y) / 2}]
  puts "clock tree: [[$driver getInst] getName] upsized and moved halfway to [$inst getName]"
}
estimate_parasitics -placement

source $::env(AXC_ROOT)/flow/clock_match.tcl
source $::env(AXC_ROOT)/flow/clock_balance.tcl

# SRAM CLOCKS AGAINST THEIR STATIONS

proc pin_of {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} {
    error "clock tree: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

# Each gate's buffer is moved to the tree net, with up to three delay buffers, that brings the SRAM's
# clock pin nearest the mean of its station (the registers that drive its inputs or take its
# outputs), less AXC_SRAM_CLOCK_LEAD. Candidates are taken within AXC_SRAM_CLOCK_REACH um of a pin
# of the net, so that the wire to the chain stays short.
proc arrival_of {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
    error "clock tree: no arrival at [get_full_name $pin]"
  }
  return $value
}

proc station_mean {macro} {
  set key [$macro getName]
  if {![dict exists $::station_pins $key]} {
    dict set ::station_pins $key [station_clock_pins $macro]
  }
  set sum 0.0
  set count 0
  foreach pin [dict get $::station_pins $key] {
    set sum [expr {$sum + [arrival_of $pin]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc station_clock_pins {macro} {
  set cell [get_cells [$macro getName]]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "clk"} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set registers {}
  foreach pin [concat [sta::get_fanin -to $inputs -startpoints_only -flat] \
                 [sta::get_fanout -from $outputs -endpoints_only -flat]] {
    set register [get_cells -quiet -of_objects $pin]
    if {$register eq "" || [get_full_name $register] eq [get_full_name $cell]} continue
    dict set registers [get_full_name $register] $register
  }
  set pins {}
  foreach name [dict keys $registers] {
    if {[dict exists $::register_clock $name]} {
      lappend pins [dict get $::register_clock $name]
    }
  }
  if {![llength $pins]} {
    error "clock tree: no station registers for [$macro getName]"
  }
  return $pins
}
# Hook scripts are sourced inside a procedure, so the tables that the procedures share are global.
set ::station_pins {}
set ::register_clock {}
foreach pin [sta::all_registers -clock_pins] {
  dict set ::register_clock [get_full_name [get_cells -of_objects $pin]] $pin
}

proc location_of {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# distance from a point to the nearest pin of a net
proc distance_to {net x y} {
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [location_of [$iterm getInst]] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# nearest input pin of a net to a point, with its distance
proc nearest_input {net x y} {
  set best ""
  set best_distance 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [location_of [$iterm getInst]] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(AXC_SRAM_CLOCK_REACH) * $dbu}]
set lead $::env(AXC_SRAM_CLOCK_LEAD)
set sram_gates {}
foreach gate $::sram_clock_gates {
  set macro ""
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro [$iterm getInst]
    }
  }
  if {$macro eq ""} {
    error "clock tree: [$gate getName] clocks no macro"
  }
  lappend sram_gates [list $gate $macro]
}

# The balance changed the tree, so its nets are walked again. Leaf nets are left out, so that
# every gate is fed from above the leaf buffers, and so are the gates' own nets.
set tree {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  dict set tree $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ![dict exists $tree $output]} {
        lappend queue $output
      }
    }
  }
}
set tree_drivers {}
foreach net [dict keys $tree] {
  set driver [driver_of $net]
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isSequential] && ![$master isBlock] || [string match ICG* [$master getName]])} {
      set leaf 1
    }
  }
  if {$driver ne "" && [string match sram_clock_* [[$driver getInst] getName]]} {
    set leaf 1
  }
  if {$driver ne "" && !$leaf} {
    dict set tree_drivers $net $driver
  }
}

# A candidate is judged by the arrival at its pin nearest the gate, plus the delay from the
# buffer's input to the SRAM pin as it stands, plus up to three delay buffers ahead of the
# gate's buffer. In the middle of the strip the tree nets near a gate arrive either too late or a
# whole level too early, and a far net read up to 40 ps later in sign-off's extraction than in the
# estimate (run full7), so the reach stays short and an early net is delayed instead.
proc sram_delay_chain {block feed net count serial {prefix sram_clock_delay}} {
  lassign [location_of [$feed getInst]] x y
  set created {}
  for {set i 0} {$i < $count} {incr i} {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::env(AXC_CLOCK_DELAY_CELL)] ${prefix}_${serial}_$i]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${prefix}_${serial}_${i}_y]
    $output setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    lappend created $cell $output
    set net $output
  }
  $feed disconnect
  $feed connect $net
  global_connect
  return $created
}

proc sram_undo_chain {feed net created} {
  $feed disconnect
  $feed connect $net
  foreach {cell output} $created {
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
}

proc sram_error {macro lead} {
  return [expr {[arrival_of [pin_of [$macro findITerm clk]]] - [station_mean $macro] + $lead}]
}

# The estimate does not see the wire to the chain or the chain's own load, so each SRAM more than
# 8 ps off is tried on its four best estimates in turn, each timed, and the best is kept.
set feed_delay $::env(AXC_SRAM_CLOCK_DELAY)
set sram_delays 0
set serial 0
foreach item $sram_gates {
  lassign $item gate macro
  set feed [[dict get $::sram_clock_feeds [$gate getName]] findITerm A]
  set target [expr {[station_mean $macro] - $lead}]
  set behind [expr {[arrival_of [pin_of [$macro findITerm clk]]] - [arrival_of [pin_of $feed]]}]
  lassign [location_of $gate] gate_x gate_y
  set estimates {}
  set candidates $tree_drivers
  set most_delays 3
  set tap [nearest_tap $gate]
  if {$tap ne ""} {
    set candidates [dict create $tap [driver_of $tap]]
    set most_delays $::env(AXC_SRAM_CLOCK_TAP_DELAYS)
  }
  dict for {candidate driver} $candidates {
    lassign [nearest_input $candidate $gate_x $gate_y] pin distance
    if {$pin eq "" || $distance > $reach} continue
    set arrival [arrival_of [pin_of $pin]]
    for {set count 0} {$count <= $most_delays} {incr count} {
      lappend estimates [list [expr {abs($arrival + $count * $feed_delay + $behind - $target)}] $candidate $count]
    }
  }
  set estimates [lsort -real -index 0 $estimates]
  if {![llength $estimates]} {
    error "clock tree: no tree net within reach of [$gate getName]"
  }
  set start [$feed getNet]
  lassign [lindex $estimates 0] miss net count
  set created [sram_delay_chain $block $feed $net $count $serial]
  incr serial
  estimate_parasitics -placement
  set error [sram_error $macro $lead]
  if {abs($error) > 8.0} {
    sram_undo_chain $feed $start $created
    set best [list [$start getName] $start 0]
    estimate_parasitics -placement
    set best_error [sram_error $macro $lead]
    foreach estimate [lrange $estimates 0 3] {
      lassign $estimate miss net count
      set created [sram_delay_chain $block $feed $net $count $serial]
      incr serial
      estimate_parasitics -placement
      set error [sram_error $macro $lead]
      if {abs($error) < abs($best_error)} {
        set best [list [$net getName] $net $count]
        set best_error $error
      }
      sram_undo_chain $feed $start $created
    }
    lassign $best name net count
    set created [sram_delay_chain $block $feed $net $count $serial]
    incr serial
    estimate_parasitics -placement
  }
  incr sram_delays [expr {[llength $created] / 2}]
}
# An SRAM still more than one delay buffer early gets one more.
set added 0
foreach item $sram_gates {
  lassign $item gate macro
  if {[sram_error $macro $lead] >= -$feed_delay} continue
  set feed [[dict get $::sram_clock_feeds [$gate getName]] findITerm A]
  sram_delay_chain $block $feed [$feed getNet] 1 $serial
  incr serial
  incr sram_delays
  incr added
}
if {$added} {
  estimate_parasitics -placement
}
foreach item $sram_gates {
  lassign $item gate macro
  set feed [[dict get $::sram_clock_feeds [$gate getName]] findITerm A]
  puts [format "clock tree: %s %+.1f ps from its station less %s ps, fed through %s" [$macro getName] \
    [sram_error $macro $lead] $lead [[$feed getNet] getName]]
}
puts "clock tree: $sram_delays delay buffers ahead of SRAM clock gates"

source $::env(AXC_ROOT)/flow/scan_order.tcl

# The port budgets follow the balanced tree, so the constraints are read once more.
source $::env(AXC_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# FAR REGISTERS OF A LEAF

# The builder can hang a few registers on a leaf far from the rest: in run int1 the ring tree's
# leaf buffer at x 86 um also clocked the three reset flops at the west edge, which sign-off read
# at 72.4 ps of slew at TT. Registers more than AXC_CLOCK_LEAF_REACH um from their leaf buffer get
# a leaf buffer of their own at their centre, on each side of the old one, fed from the same net.
set reach [expr {$::env(AXC_CLOCK_LEAF_REACH) * [$block getDbUnitsPerMicron]}]
set far_leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  set leaf [$output getNet]
  if {$leaf eq "NULL" || [$leaf getSigType] ne "CLOCK"} continue
  lassign [location_of $inst] x y
  set sides {}
  foreach iterm [$leaf getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![$master isSequential]} continue
    lassign [location_of [$iterm getInst]] sink_x sink_y
    if {abs($sink_x - $x) + abs($sink_y - $y) <= $reach} continue
    dict lappend sides [expr {$sink_x < $x ? "west" : "east"}] $iterm
  }
  if {[dict size $sides]} {
    lappend far_leaves [list $inst $sides]
  }
}
set reach_count 0
foreach item $far_leaves {
  lassign $item inst sides
  set feed [[$inst findITerm A] getNet]
  dict for {side sinks} $sides {
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [location_of [$iterm getInst]] sink_x sink_y
      incr sum_x $sink_x
      incr sum_y $sink_y
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(AXC_CLOCK_LEAF_BUFFER)] \
      clkbuf_leaf_reach_$reach_count]
    $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_leaf_reach_$reach_count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    puts "clock tree: [llength $sinks] registers $side of [$inst getName] more than $::env(AXC_CLOCK_LEAF_REACH) um away move to clkbuf_leaf_reach_$reach_count"
    incr reach_count
  }
}
global_connect
puts "clock tree: $reach_count leaf buffers added for far registers"
estimate_parasitics -placement

# TEST CLOCK INPUT OF THE CLOCK MUX

# In test mode the ring slave must be clocked with the core. The mux's delay and the ring tree behind
# it are measured from ring_clk, which gives the arrival that the mux's clk input needs. A buffer
# beside the mux drives that input, so that a long wire from the tree does not slow its edge, and
# the buffer goes on whichever of the nearest candidate tree nets brings the input closest.
proc tree_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

proc mean_arrival {pins} {
  if {![llength $pins]} {
    error "clock tree: no flops to measure"
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set core_nets [tree_nets [[$block findBTerm clk] getNet]]
foreach input $::test_clock_inputs {
  set mux [$input getInst]
  set domain {}
  foreach net $core_nets {
    dict set domain $net core
  }
  foreach net [tree_nets [[$mux findITerm Y] getNet]] {
    dict set domain $net ring
  }
  set core_flops {}
  set ring_flops {}
  foreach pin [sta::all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[dict exists $domain $net]} {
      lappend [dict get $domain $net]_flops $pin
    }
  }
  set ring_input ""
  foreach iterm [$mux getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getNet] eq [[$block findBTerm ring_clk] getNet]} {
      set ring_input [pin_of $iterm]
    }
  }
  if {$ring_input eq ""} {
    error "clock tree: [$mux getName] has no ring_clk input"
  }
  set behind [expr {[mean_arrival $ring_flops] - [get_property $ring_input arrival_max_rise]}]
  set target [expr {[mean_arrival $core_flops] - $behind}]

  lassign [$mux getLocation] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] test_clock_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block test_clock]
  [$buffer findITerm Y] connect $net
  $input connect $net
  global_connect

  # Below the clock trunk the buffer hangs on the nearest tap, behind the number of delay buffers
  # that brings the input closest, since a trunk net with the wire to the mux on it made two taps
  # late.
  set tap [nearest_tap $mux]
  if {$tap ne ""} {
    set feed [$buffer findITerm A]
    $feed connect $tap
    estimate_parasitics -placement
    set early [expr {$target - [get_property [pin_of $input] arrival_max_rise]}]
    set guess [expr {min(max(int(round($early / $feed_delay)), 0), $::env(AXC_SRAM_CLOCK_TAP_DELAYS))}]
    set best ""
    foreach count [list [expr {$guess - 1}] $guess [expr {$guess + 1}]] {
      if {$count < 0} continue
      set created [sram_delay_chain $block $feed $tap $count $serial test_clock_delay]
      incr serial
      estimate_parasitics -placement
      set error [expr {abs([get_property [pin_of $input] arrival_max_rise] - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $count
        set best_error $error
      }
      sram_undo_chain $feed $tap $created
    }
    sram_delay_chain $block $feed $tap $best $serial test_clock_delay
    incr serial
    puts [format "clock tree: %s through test_clock_buffer on %s and %d delay buffers, %.0f ps from its target" \
      [$mux getName] [$tap getName] $best $best_error]
    continue
  }

  # Six candidates are timed, taken by their driver's arrival with about 40 ps for the buffer.
  set candidates {}
  foreach net $core_nets {
    set driver [driver_of $net]
    if {$driver ne ""} {
      set arrival [get_property [pin_of $driver] arrival_max_rise]
      lappend candidates [list [expr {abs($arrival + 40 - $target)}] $net]
    }
  }
  set best ""
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
    set net [lindex $candidate 1]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set error [expr {abs([get_property [pin_of $input] arrival_max_rise] - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $best
  puts [format "clock tree: %s through test_clock_buffer on %s, %.0f ps from its target" \
    [$mux getName] [$best getName] $best_error]
}
estimate_parasitics -placement

# REPAIR

# The QN-to-SI links are repaired in shift mode to their own margin by flow/shift_hold.tcl. Here
# and after global routing, where the functional constraints leave scan_en free, their hold check
# is set false so that the functional margin does not buffer them as well. The exception lives in
# the flow's constraints only, and sign-off times the links in both modes.
source $::env(AXC_ROOT)/flow/scan_links.tcl
set_false_path -hold -to [scan_link_pins]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
