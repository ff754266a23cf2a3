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

# Each gate hangs on the net one level above the leaf that clocks the nearest flop, so that the gate's
# own delay is made up by the leaf buffer and the SRAM is clocked with its station. The gate is
# upsized to keep the slew at the macro's clock pin low.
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
  [$gate findITerm CLK] connect $best
}
puts "clock tree: [llength $::sram_clock_gates] SRAM clock gates hung on the register tree"

# PORT BUDGETS

# Port delays count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
source $::env(AXC_FLOW_SDC)
set_propagated_clock [all_clocks]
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

proc pin_of {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} {
    error "clock tree: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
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

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
