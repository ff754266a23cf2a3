# CLOCK TREE POWER ESTIMATE
# For comparing trials of the tree step: the cells that drive the clock nets, by master, and
# OpenSTA's power by group at TT on placement estimates with the default activities (the clock
# toggles every cycle, data at OpenSTA's default rate). It is not sign-off's power, whose activity
# comes from the bench; it only ranks trees built on the same placement.
source $::env(AXC_ROOT)/flow/session.tcl
axc_session typical $::env(POWER_DB)
estimate_parasitics -placement
puts "tree power: $::env(POWER_DB)"
set counts {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict incr counts [[[$iterm getInst] getMaster] getName]
    }
  }
}
foreach master [lsort [dict keys $counts]] {
  puts [format "tree power: %-24s %5d" $master [dict get $counts $master]]
}
report_power -digits 3

# CLOCK NETWORK BY ITEM
# Cells are followed from each clock port as in flow/power_groups.tcl, and each goes to
# the item of its name or role. The share of a net's switching power that charges register and
# SRAM clock pins is moved from the driving cell to the leaves, and the share that charges the
# tree builder's dummy loads to those. A cell of no known item fails. The last pattern that
# matches a name wins, so the leaf buffers follow the builder's other buffers.
set items {
  trunk          {^clock_(trunk|tap)_.*_buffer$}
  "match stages" {^clock_match_[0-9]+_[0-9]+_[0-9]+_buffer$}
  "match delays" {^clock_match_delay_}
  "gate copies"  {}
  roots          {^clkbuf_}
  "branch leaves" {^clkbuf_leaf_}
  "dummy loads"  {^clkload[0-9]+$}
  "wire repeaters" {^max_length[0-9]+$}
  "balance delays" {^clock_delay_[0-9]+$}
  "SRAM feeds"   {^sram_clock_(buffer|delay)_}
  "test clock"   {^test_clock_(buffer|delay)}
  "ring tree"    {}
  leaves         {}
}
set item_power {}
foreach {item pattern} $items {
  dict set item_power $item {0 0.0 0.0 0.0 0.0}
}
proc add_power {item count internal switching leakage} {
  lassign [dict get $::item_power $item] n sum_internal sum_switching sum_leakage sum_total
  dict set ::item_power $item [list [expr {$n + $count}] [expr {$sum_internal + $internal}] \
    [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}] \
    [expr {$sum_total + $internal + $switching + $leakage}]]
}

proc is_leaf_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]}]
}

set block [ord::get_db_block]
set scene [sta::cmd_scene]
set ring_nets {}
set clock_cells {}
foreach port {clk ring_clk} {
  set queue [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV|ICG|CKINV|HB)} [$master getName]] || ![$master isSequential] && ![$master isBlock]} {
        dict set clock_cells $inst 1
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  if {$port eq "ring_clk"} {
    set ring_nets $seen
  }
}

proc pin_slew {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
proc worst_slew {kind iterm} {
  set slew [pin_slew $iterm]
  if {![dict exists $::worst $kind] || $slew > [lindex [dict get $::worst $kind] 0]} {
    dict set ::worst $kind [list $slew "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
set worst {}

set slvt_cells 0
set unknown {}
foreach inst [dict keys $clock_cells] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
  set on_ring 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [dict exists $ring_nets [$iterm getNet]]} {
      set on_ring 1
    }
  }
  set item ""
  if {[string match ICG* [$master getName]]} {
    worst_slew "clock gate CLK" [$inst findITerm CLK]
    set item "gate copies"
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set item "SRAM feeds"
      }
    }
  } elseif {$on_ring} {
    set item "ring tree"
  } else {
    foreach {candidate pattern} $items {
      if {$pattern ne "" && [regexp $pattern $name]} {
        set item $candidate
      }
    }
  }
  if {$item eq ""} {
    lappend unknown "$name ([$master getName])"
    continue
  }
  lassign [sta::instance_power [sta::find_instance $name] $scene] internal switching leakage
  set shares {leaves 0.0 "dummy loads" 0.0}
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
    set total_cap [[sta::find_net [[$out getNet] getName]] capacitance $scene max]
    foreach iterm [[$out getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_leaf_pin $iterm]} {
        set load leaves
        worst_slew [expr {[[[$iterm getInst] getMaster] isBlock] ? "SRAM clk" : "register clock"}] $iterm
      } elseif {[regexp {^clkload[0-9]+$} [[$iterm getInst] getName]]} {
        set load "dummy loads"
      } else {
        continue
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set cap [[$pin liberty_port] capacitance $scene max]
      dict set shares $load [expr {[dict get $shares $load] + $switching * $cap / $total_cap}]
    }
  }
  set moved 0.0
  dict for {load share} $shares {
    add_power $load 0 0.0 $share 0.0
    set moved [expr {$moved + $share}]
  }
  add_power $item 1 $internal [expr {$switching - $moved}] $leakage
}
if {[llength $unknown]} {
  puts "tree power: FAIL [llength $unknown] clock cells of no item: [lrange $unknown 0 4]"
  exit 1
}

puts [format "tree power: %-16s %6s %10s %10s %10s %10s" item cells internal switching leakage "total (mW)"]
set total {0 0.0 0.0 0.0 0.0}
foreach {item pattern} $items {
  set sums [dict get $item_power $item]
  set total [lmap sum $total value $sums {expr {$sum + $value}}]
  lassign $sums count internal switching leakage sum
  puts [format "tree power: %-16s %6d %10.3f %10.3f %10.4f %10.3f" $item $count \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$sum * 1e3}]]
}
lassign $total count internal switching leakage sum
puts [format "tree power: %-16s %6d %10.3f %10.3f %10.4f %10.3f" "clock network" $count \
  [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$sum * 1e3}]]
puts "tree power: SLVT cells in the clock network $slvt_cells"
foreach kind {"clock gate CLK" "register clock" "SRAM clk"} {
  if {![dict exists $worst $kind]} {
    puts "tree power: FAIL no $kind pin found"
    exit 1
  }
  lassign [dict get $worst $kind] slew pin
  puts [format "tree power: worst slew at TT, %-14s %6.1f ps (%s)" $kind $slew $pin]
}
puts "tree power: DONE"
