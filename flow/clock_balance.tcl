# LEAF BALANCE OF THE CLK TREE

# The tree builder balances its H-tree levels, but the long-wire buffers that it adds afterwards, the
# gated subtrees and the cluster wires leave whole leaves 50 ps apart while the flops on one leaf
# agree within a few picoseconds (run full6). Each leaf buffer whose registers arrive outside the
# window around the tree's mean is hung on the tree net of the same clock gate whose arrival near
# it brings it closest to the mean. An early leaf with no later net in reach gets a delay buffer in
# front. Sourced from flow/cts_post.tcl with propagated clocks and placement parasitics.
set ::balance_block [ord::get_db_block]
source $::env(AXC_ROOT)/flow/spare_module.tcl
set balance_window $::env(AXC_CLOCK_WINDOW)
set balance_reach [expr {$::env(AXC_CLOCK_REACH) * [$::balance_block getDbUnitsPerMicron]}]
set balance_delay_cell $::env(AXC_CLOCK_DELAY_CELL)

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc balance_arrival {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} {
    error "clock balance: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
    error "clock balance: no arrival at [get_full_name $pin]"
  }
  return $value
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

# TREE NETS BY CLOCK GATE
# Walk down from the clk port through buffers; a clock gate or the clock mux starts a new domain.
proc balance_walk {} {
  set ::balance_domain {}
  set ::balance_leaves {}
  set queue [list [list [[$::balance_block findBTerm clk] getNet] clk]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net domain
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $::balance_domain $net]} continue
    dict set ::balance_domain $net $domain
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $domain]
      } elseif {[string match ICG* $master]} {
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [$inst getName]]
        }
      } elseif {[is_register $inst]} {
        incr registers
      }
    }
    set driver [balance_driver $net]
    if {$registers && $driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend ::balance_leaves [$driver getInst]
    }
  }
}

proc leaf_mean {buffer} {
  set sum 0.0
  set count 0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      set sum [expr {$sum + [balance_arrival $iterm]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

proc register_spread {} {
  set low ""
  set high ""
  set sum 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![is_register $inst]} continue
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
      if {[spare_tied_clock $::balance_block [$inst getName]]} continue
      error "clock balance: [get_full_name $pin] has no clock"
    }
    if {[get_name [lindex $clocks 0]] ne "clk"} continue
    set value [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $value}]
    incr count
    if {$low eq "" || $value < $low} { set low $value }
    if {$high eq "" || $value > $high} { set high $value }
  }
  return [list [expr {$sum / $count}] $low $high]
}

# nearest input pin of a net to a point, with its distance
proc nearest_pin {net x y} {
  set best ""
  set best_distance 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# MID-TREE WIRE BUFFERS
# The tree builder's long-wire repair puts a buffer on some branches of a level and not on their
# siblings, which made 355 registers 50 ps late in run full6. Buffers that it put below a tree
# buffer are taken out; those on the port's own net stay.
set unbuffered 0
foreach inst [$::balance_block getInsts] {
  if {![string match wire* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL"} continue
  set driver [balance_driver $input]
  if {$driver eq "" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr unbuffered
}
if {$unbuffered} {
  estimate_parasitics -placement
}
puts "clock balance: $unbuffered long-wire buffers taken out of the tree"

balance_walk
lassign [register_spread] target low high
set spread [expr {$high - $low}]
puts [format "clock balance: %d leaves, registers %.1f to %.1f ps, mean %.1f ps, window +/- %s ps" \
  [llength $::balance_leaves] $low $high $target $balance_window]

# ROUNDS
# A pass moves the buffers of one height: the leaf buffers, or the buffers that drive leaf buffers
# alone. A mover's arrival is the mean over the registers below it.
proc mover_mean {buffer height} {
  if {$height == 0} {
    return [leaf_mean $buffer]
  }
  set sum 0.0
  set count 0
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set sum [expr {$sum + [leaf_mean [$iterm getInst]]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

proc net_loads_within {net members} {
  set inside 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![dict exists $members [$iterm getInst]]} {
      return 0
    }
    incr inside
  }
  return $inside
}

proc balance_pass {height target window reach delay_cell} {
  set leaf_set {}
  foreach leaf $::balance_leaves {
    dict set leaf_set $leaf 1
  }
  set movers {}
  if {$height == 0} {
    set movers $::balance_leaves
  } else {
    dict for {net domain} $::balance_domain {
      set driver [balance_driver $net]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
      if {[net_loads_within $net $leaf_set]} {
        lappend movers [$driver getInst]
      }
    }
  }
  set mover_set {}
  foreach mover $movers {
    dict set mover_set $mover 1
  }
  lassign [register_spread] mean low high
  set spread [expr {$high - $low}]
  for {set round 1} {$round <= 6} {incr round} {
    set candidates {}
    dict for {net domain} $::balance_domain {
      if {[balance_driver $net] eq "" || $net eq [[$::balance_block findBTerm clk] getNet]} continue
      if {[net_loads_within $net $mover_set]} {
        dict lappend candidates $domain $net
      }
    }
    set moves 0
    set undo {}
    set added {}
    foreach mover $movers {
      set mean [mover_mean $mover $height]
      set error [expr {$mean - $target}]
      if {abs($error) <= $window} continue
      set input [$mover findITerm A]
      set parent [$input getNet]
      set behind [expr {$mean - [balance_arrival $input]}]
      lassign [$mover getLocation] x y
      set domain [dict get $::balance_domain $parent]
      set best ""
      set best_miss [expr {abs($error)}]
      set nets [expr {[dict exists $candidates $domain] ? [dict get $candidates $domain] : {}}]
      foreach net $nets {
        if {$net eq $parent || $net eq [[$mover findITerm Y] getNet]} continue
        lassign [nearest_pin $net $x $y] pin distance
        if {$pin eq "" || $distance > $reach} continue
        set miss [expr {abs([balance_arrival $pin] + $behind - $target)}]
        if {$miss < $best_miss - 2.0} {
          set best $net
          set best_miss $miss
        }
      }
      if {$best ne "" && (![dict exists $added $best] || [dict get $added $best] < 2)} {
        lappend undo [list $input $parent "" "" $mover $error]
        dict incr added $best
        $input disconnect
        $input connect $best
        incr moves
      } elseif {$error < -$window} {
        set cell [odb::dbInst_create $::balance_block [[ord::get_db] findMaster $delay_cell] "clock_delay_$::balance_serial"]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        set net [odb::dbNet_create $::balance_block "clock_delay_${::balance_serial}_y"]
        $net setSigType CLOCK
        $input disconnect
        [$cell findITerm A] connect $parent
        [$cell findITerm Y] connect $net
        $input connect $net
        dict set ::balance_domain $net $domain
        lappend undo [list $input $parent $cell $net $mover $error]
        incr ::balance_delays
        incr ::balance_serial
        incr moves
      }
    }
    global_connect
    estimate_parasitics -placement

    # Moves that left their own buffer further from the mean are taken back.
    set kept {}
    set taken 0
    foreach move [lreverse $undo] {
      lassign $move input parent cell net mover before
      if {abs([mover_mean $mover $height] - $target) <= abs($before)} {
        lappend kept $move
        continue
      }
      balance_undo $move
      incr taken
    }
    if {$taken} {
      estimate_parasitics -placement
    }
    lassign [register_spread] mean low high
    puts [format "clock balance: height %d round %d, %d moves, %d taken back, registers %.1f to %.1f ps (%.1f), mean %.1f ps" \
      $height $round $moves $taken $low $high [expr {$high - $low}] $mean]
    if {$moves == $taken} break

    # A round that widens the spread or pulls the mean more than 8 ps away is taken back, and the
    # pass ends. The delay buffers lift the early leaves while the late ones stay, so a good first
    # round moves the mean by 4 to 5 ps (trial t9, run full7).
    if {$high - $low > $spread || abs($mean - $target) > 8.0} {
      foreach move $kept {
        balance_undo $move
      }
      estimate_parasitics -placement
      lassign [register_spread] mean low high
      puts [format "clock balance: height %d round %d taken back, registers %.1f to %.1f ps, mean %.1f ps" \
        $height $round $low $high $mean]
      break
    }
    set spread [expr {$high - $low}]
  }
}

proc balance_undo {move} {
  lassign $move input parent cell net
  $input disconnect
  $input connect $parent
  if {$cell ne ""} {
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    dict unset ::balance_domain $net
    incr ::balance_delays -1
  }
}

set ::balance_delays 0
set ::balance_serial 0
balance_pass 1 $target $balance_window $balance_reach $balance_delay_cell
balance_pass 0 $target $balance_window $balance_reach $balance_delay_cell
# A leaf moved again after it got a delay buffer leaves that buffer driving nothing (run full8:
# clock_delay_37 on a net without loads, which the extraction then leaves out).
set unloaded 0
set again 1
while {$again} {
  set again 0
  foreach inst [$::balance_block getInsts] {
    if {![string match clock_delay_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    set loads 0
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
    }
    if {$loads} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr unloaded
    incr ::balance_delays -1
    set again 1
  }
}
if {$unloaded} {
  estimate_parasitics -placement
}
puts "clock balance: $unloaded delay buffers left without loads removed"
set delays $::balance_delays
puts "clock balance: $delays delay buffers"
set outside {}
foreach leaf $::balance_leaves {
  set error [expr {[leaf_mean $leaf] - $target}]
  if {abs($error) > $balance_window} {
    lappend outside [list [$leaf getName] $error [dict get $::balance_domain [[$leaf findITerm A] getNet]]]
  }
}
puts "clock balance: [llength $outside] leaves outside the window"
foreach item [lrange [lsort -real -decreasing -index 1 $outside] 0 9] {
  puts [format "clock balance:   %-40s %+6.1f ps  %s" {*}$item]
}
