set root [file normalize [file join [file dirname [info script]] ..]]
set database $::env(PIN_ORDER_DB)
set table $::env(PIN_ORDER_TABLE)
set run $::env(PIN_ORDER_RUN)

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# PINS AS BUILT
# Each signal pin as {layer xMin yMin xMax yMax} in database units, or a note when it has not
# exactly one shape.
proc pin_shapes {block} {
  set shapes [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set name [$bterm getName]
    if {[llength $boxes] == 1} {
      dict set shapes $name [lindex $boxes 0]
    } else {
      dict set shapes $name "[llength $boxes] shapes"
    }
  }
  return $shapes
}
set built [pin_shapes $block]

# PINS AS PLANNED
# The flow's own pin script places every pin again in this session, which is never written back,
# so the plan is read from the same code that made the floorplan.
source $root/flow/pins.tcl
set planned [pin_shapes $block]
set plan_west $west
set plan_east $east

set failures {}
foreach name [lsort -dictionary [dict keys $planned]] {
  if {![dict exists $built $name]} {
    lappend failures "$name: in the plan, not in the database"
  } elseif {[dict get $built $name] ne [dict get $planned $name]} {
    set show {}
    foreach shape [list [dict get $planned $name] [dict get $built $name]] {
      if {[llength $shape] == 5} {
        lassign $shape layer x0 y0 x1 y1
        lappend show [format "%s (%.3f, %.3f)" $layer [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
      } else {
        lappend show $shape
      }
    }
    lappend failures "$name: planned [lindex $show 0], found [lindex $show 1]"
  }
}

# EDGE ORDER
# Pins of each edge sorted by their centre from south to north, as built.
proc centre {shape axis} {
  lassign $shape layer x0 y0 x1 y1
  expr {$axis eq "x" ? ($x0 + $x1) / 2.0 : ($y0 + $y1) / 2.0}
}

set west_x [$die xMin]
set east_x [$die xMax]
set edges [dict create west {} east {}]
dict for {name shape} $built {
  if {[llength $shape] != 5} continue
  lassign $shape layer x0 y0 x1 y1
  if {$x0 == $west_x} {
    dict lappend edges west [list $name [centre $shape y]]
  } elseif {$x1 == $east_x} {
    dict lappend edges east [list $name [centre $shape y]]
  } else {
    lappend failures "$name: on neither the west nor the east die edge"
  }
}
foreach edge {west east} {
  set order [lmap item [lsort -real -index 1 [dict get $edges $edge]] {lindex $item 0}]
  dict set edges $edge $order
  set plan [expr {$edge eq "west" ? $plan_west : $plan_east}]
  if {$order ne $plan} {
    for {set i 0} {$i < max([llength $order], [llength $plan])} {incr i} {
      if {[lindex $order $i] ne [lindex $plan $i]} break
    }
    lappend failures "$edge edge: position [expr {$i + 1}] holds [lindex $order $i], the plan has [lindex $plan $i]"
  }
}

# TABLES
proc interface {name} {
  foreach {pattern group} {
    {^(scan_|test_mode)} scan
    {^ring_} ring
    {^dm_} demapper
  } {
    if {[regexp $pattern $name]} {
      return $group
    }
  }
  return front
}

proc rst_table {headers rows} {
  set widths {}
  foreach header $headers {
    lappend widths [string length $header]
  }
  foreach row $rows {
    set i 0
    foreach cell $row {
      lset widths $i [expr {max([lindex $widths $i], [string length $cell])}]
      incr i
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach line [concat [list $headers] [list {}] $rows] {
    if {$line eq {}} {
      lappend lines $rule
      continue
    }
    set cells {}
    foreach cell $line width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  lappend lines $rule
  join $lines "\n"
}

set sections {
  front west "Front end, clock and core reset, west edge"
  demapper east "Demapper, east edge"
  ring {west east} "Ring, west and east edges"
  scan west "Scan and test, west edge"
}
set channel [open $table w]
puts $channel ".. Written by scripts/pin_order.sh from run $run ($::env(PIN_ORDER_SOURCE)); do not edit.\n"
foreach {group sides title} $sections {
  set rows {}
  foreach edge $sides {
    set position 0
    foreach name [dict get $edges $edge] {
      incr position
      if {[interface $name] ne $group} continue
      lassign [dict get $built $name] layer x0 y0 x1 y1
      lappend rows [list $edge $position "``$name``" $layer \
        [format "%.3f" [expr {(($x0 + $x1) / 2.0 - [$die xMin]) / $dbu}]] \
        [format "%.3f" [expr {(($y0 + $y1) / 2.0 - [$die yMin]) / $dbu}]]]
    }
  }
  puts $channel "$title\n[string repeat ~ [string length $title]]\n"
  puts $channel [rst_table {edge "position" pin layer "x (um)" "y (um)"} $rows]
  puts $channel ""
}

# SCAN CHAINS
# Each chain is followed from its scan_in pin through buffers and inverters to the next SI pin or
# lockup latch, until it reaches its scan_out pin. A spare flop stitched in by an ECO joins through
# its scan mux, an AO22 with the chain on A2 and the flop's D on its output.
proc follow {net} {
  set found {}
  set queue [list $net]
  for {set next 0} {$next < [llength $queue]} {incr next} {
    set net [lindex $queue $next]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list lockup $inst]
      } elseif {[string match AO22x* $master] && $pin eq "A2"} {
        set mux_net [[$inst findITerm Y] getNet]
        if {$mux_net eq "NULL"} continue
        foreach load [$mux_net getITerms] {
          if {[string match DFFHQNx* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
            lappend found [list flop [$load getInst]]
          }
        }
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chain_rows {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set lockups 0
  set ys {}
  set first ""
  set last ""
  set end ""
  while {$end eq ""} {
    set next [follow $net]
    if {[llength $next] != 1} {
      lappend failures "chain $chain: [llength $next] scan loads after [expr {$flops + $lockups}] cells"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {$kind eq "flop"} {
      incr flops
      set name [string map {\\ {}} [$item getName]]
      if {$first eq ""} {
        set first $name
      }
      set last $name
      lassign [$item getLocation] x y
      lappend ys [expr {double($y - [$die yMin]) / $dbu}]
    } else {
      incr lockups
    }
    set net ""
    foreach iterm [$item getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {Q QN}} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $flops + $lockups > 20000} {
      lappend failures "chain $chain: broken after $name"
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend failures "chain $chain: ends at '$end', not at scan_out\[$chain\]"
    continue
  }
  set ys [lsort -real $ys]
  lappend chain_rows [list $chain "``scan_in\[$chain\]``" "``$end``" $flops $lockups \
    [format "%.1f to %.1f" [lindex $ys 0] [lindex $ys end]] "``$first``" "``$last``"]
}
set title "Scan chains"
puts $channel "$title\n[string repeat ~ [string length $title]]\n"
puts $channel [rst_table {chain in out flops lockups "flops' y (um)" "first flop" "last flop"} $chain_rows]
close $channel

# VERDICT
puts [format "pin order: %d pins, west %d, east %d, die %.3f x %.3f um, table %s" [dict size $built] \
  [llength [dict get $edges west]] [llength [dict get $edges east]] \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $table]
foreach failure $failures {
  puts "pin order: FAIL $failure"
}
if {[llength $failures]} {
  puts "pin order: FAIL"
  exit 1
}
puts "pin order: PASS"
