# CLOCK TRUNK OF CLK

# The tree builder's own top left the middle of the strip on wires up to 120 um long (run full9),
# so the trunk and its taps are placed here and the builder only builds below them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tap_count $::env(AXC_CLOCK_TAPS)
set pitch [expr {([$core xMax] - [$core xMin]) / double($tap_count)}]
set trunk_y [expr {([$core yMin] + [$core yMax]) / 2}]
set trunk_master [[ord::get_db] findMaster $::env(AXC_CLOCK_TRUNK_CELL)]
set tap_master [[ord::get_db] findMaster $::env(AXC_CLOCK_TAP_CELL)]
foreach {variable master} [list AXC_CLOCK_TRUNK_CELL $trunk_master AXC_CLOCK_TAP_CELL $tap_master] {
  if {$master eq "NULL"} {
    error "clock trunk: no cell $::env($variable) ($variable)"
  }
}
if {$tap_count < 2 || $tap_count & ($tap_count - 1)} {
  error "clock trunk: AXC_CLOCK_TAPS must be a power of two, not $tap_count"
}

# A buffer never shares its output net's name: the SPEF reader takes a node of net clock_tap_7 for a
# pin of instance clock_tap_7, and the net is then only partly annotated.
proc clock_stage {block master name x y input {output_name ""}} {
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block [expr {$output_name eq "" ? $name : $output_name}]]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $output
}

proc trunk_stage {block master name x y input} {
  set output [clock_stage $block $master $name $x $y $input]
  lappend ::trunk_nets $output
  return $output
}

proc tap_of {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$::trunk_core xMin]}]
  set tap [expr {int($x / $::trunk_pitch)}]
  return [expr {min(max($tap, 0), $::trunk_taps - 1)}]
}
# Sinks are halved across their longer extent until no part exceeds the limit.
proc split_sinks {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
            [split_sinks [lrange $sorted $half end] $limit]]
}

set ::trunk_core $core
set ::trunk_pitch $pitch
set ::trunk_taps $tap_count

# SINKS OF THE PORT NET
set port_net [[$block findBTerm clk] getNet]
set registers {}
set gates {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    lappend gates $inst
  } elseif {[$master isSequential]} {
    lappend registers $iterm
  } else {
    error "clock trunk: unexpected clock sink [$inst getName]/[[$iterm getMTerm] getName]"
  }
}

# TRUNK FROM THE PIN TO THE MIDDLE
# Repeaters stand one tap pitch apart, which is also the length of the longest branch below.
set ::trunk_nets {}
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set net [trunk_stage $block $trunk_master clock_trunk_root [$core xMin] [$pin_box yMin] $port_net]
set middle [expr {$tap_count / 2}]
for {set step 1} {$step < $middle} {incr step} {
  set net [trunk_stage $block $trunk_master clock_trunk_$step [expr {[$core xMin] + $step * $pitch}] $trunk_y $net]
}
set net [trunk_stage $block $trunk_master clock_trunk_$middle [expr {[$core xMin] + $middle * $pitch}] $trunk_y $net]

# BINARY TREE ALONG THE STRIP
# A node over n taps stands at their middle and drives two branches of n/4 pitches each. A branch
# longer than one pitch gets a repeater every pitch, so every segment is one or half a pitch long.
set nodes [list [list $net [expr {[$core xMin] + $middle * $pitch}] $tap_count b]]
set tap_nets {}
while {[llength $nodes]} {
  lassign [lindex $nodes 0] net x span name
  set nodes [lrange $nodes 1 end]
  if {$span == 1} {
    set tap [expr {int(($x - [$core xMin]) / $pitch)}]
    dict set tap_nets $tap [trunk_stage $block $tap_master clock_tap_$tap $x $trunk_y $net]
    continue
  }
  set branch [expr {$span * $pitch / 4.0}]
  foreach side {0 1} sign {-1 1} {
    set child_net $net
    set repeaters [expr {int(ceil($branch / $pitch - 1e-6)) - 1}]
    for {set step 1} {$step <= $repeaters} {incr step} {
      set child_net [trunk_stage $block $trunk_master clock_trunk_${name}${side}_$step \
        [expr {$x + $sign * $step * $pitch}] $trunk_y $child_net]
    }
    set child_x [expr {$x + $sign * $branch}]
    if {$span > 2} {
      set child_net [trunk_stage $block $trunk_master clock_trunk_${name}${side} $child_x $trunk_y $child_net]
    }
    lappend nodes [list $child_net $child_x [expr {$span / 2}] ${name}${side}]
  }
}

# Double spacing on the trunk's nets. Double width left shapes at the vias on M4 and M5 that break
# the rectangle-only rule, which the router could not clear.
create_ndr -name clock_trunk -spacing *2
foreach net $::trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts [format "clock trunk: %d taps at a pitch of %.2f um, %d trunk buffers" $tap_count \
  [expr {$pitch / $dbu}] [llength $::trunk_nets]]

# UNGATED REGISTERS
# Each tap drives its region's ungated registers through a delay stage that stands in for the
# clock gate on the gated branches beside it. A region is split so that no net below a tap has
# more than AXC_CLOCK_NET_SINKS registers, because the tree builder's depth follows the count.
set clock_nets {}
set net_limit $::env(AXC_CLOCK_NET_SINKS)
set match_cells $::env(AXC_CLOCK_MATCH_CELLS)
if {![llength $match_cells]} {
  error "clock trunk: AXC_CLOCK_MATCH_CELLS is empty"
}
set region_registers {}
foreach iterm $registers {
  dict lappend region_registers [tap_of [$iterm getInst]] $iterm
}
dict for {tap pins} $region_registers {
  set x [expr {[$core xMin] + ($tap + 0.5) * $pitch}]
  set part 0
  foreach part_pins [split_sinks $pins $net_limit] {
    set net [dict get $tap_nets $tap]
    set last [expr {[llength $match_cells] - 1}]
    foreach cell $match_cells stage [lsearch -all $match_cells *] {
      set output [expr {$stage == $last ? "clock_region_${tap}_$part" : ""}]
      set net [clock_stage $block [[ord::get_db] findMaster $cell] clock_match_${tap}_${part}_$stage \
        $x $trunk_y $net $output]
    }
    foreach iterm $part_pins {
      $iterm disconnect
      $iterm connect $net
    }
    lappend clock_nets [$net getName]
    incr part
  }
}

# CLOCK GATES BY REGION
# A gate whose registers reach several regions gets a copy in each region with at least
# AXC_CLOCK_GATE_MIN of them, and one more for each further net of AXC_CLOCK_NET_SINKS, on that
# region's tap with the same enable and test enable. A smaller share joins the nearest copy.
set gate_minimum $::env(AXC_CLOCK_GATE_MIN)
set ::trunk_gates {}
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set counts {}
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set tap [tap_of [$iterm getInst]]
    dict incr counts $tap
    dict lappend loads $tap $iterm
  }
  set kept {}
  set home ""
  dict for {tap count} $counts {
    if {$count >= $gate_minimum} {
      lappend kept $tap
    }
    if {$home eq "" || $count > [dict get $counts $home]} {
      set home $tap
    }
  }
  if {![llength $kept]} {
    set kept [list $home]
  }
  set base_name [$gate getName]
  set base_net [$output getName]
  set shares {}
  dict for {tap pins} $loads {
    set nearest ""
    foreach candidate $kept {
      if {$nearest eq "" || abs($candidate - $tap) < abs($nearest - $tap)} {
        set nearest $candidate
      }
    }
    dict lappend shares $nearest {*}$pins
  }
  [$gate findITerm CLK] disconnect
  set copies 0
  foreach tap $kept {
    set x [expr {int([$core xMin] + ($tap + 0.5) * $pitch)}]
    set part 0
    foreach part_pins [split_sinks [dict get $shares $tap] $net_limit] {
      set suffix [expr {$part ? "_r${tap}_$part" : "_r$tap"}]
      if {$tap == $home && $part == 0} {
        set copy $gate
        set copy_net $output
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] $base_name$suffix]
        set copy_net [odb::dbNet_create $block $base_net$suffix]
        $copy_net setSigType CLOCK
        foreach pin {ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $copy_net
        incr copies
      }
      $copy setLocation $x [expr {int($trunk_y)}]
      $copy setPlacementStatus PLACED
      [$copy findITerm CLK] connect [dict get $tap_nets $tap]
      foreach iterm $part_pins {
        if {[$iterm getNet] eq $copy_net} continue
        $iterm disconnect
        $iterm connect $copy_net
      }
      lappend clock_nets [$copy_net getName]
      lappend ::trunk_gates $copy
      incr part
    }
  }
  puts "clock trunk: $base_name on taps [lsort -integer $kept], $copies copies\
    ([join [lmap {t c} $counts {format %s:%s $t $c}] { }])"
}

# TAPS WITHOUT LOADS
# A tap whose region has no ungated register and no gate copy clocks nothing (tap 7 in runs full17
# and fan1, where the strip's end holds only memories and a few solver registers that join tap 6's
# gate copy). Its buffer and net are removed, so that no ruled clock net is left without a load.
set ::trunk_taps_removed {}
dict for {tap net} $tap_nets {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {!$loads} {
    set buffer [[$net getFirstOutput] getInst]
    set ::trunk_nets [lsearch -all -inline -not -exact $::trunk_nets $net]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    lappend ::trunk_taps_removed $tap
  }
}
if {[llength $::trunk_taps_removed] == $tap_count} {
  error "clock trunk: no tap clocks anything"
}
puts "clock trunk: taps without loads removed: [expr {[llength $::trunk_taps_removed] ? [lsort -integer $::trunk_taps_removed] : {none}}]"

# RING SLAVE
# The clock mux's output carries the ring slave's registers, so it needs a tree of its own.
foreach iterm [[[$block findBTerm ring_clk] getNet] getITerms] {
  if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend clock_nets [[$output getNet] getName]
      }
    }
  }
}
global_connect

# The builder builds only below the nets that it is given, so the trunk is not buffered again.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$clock_nets}"
puts "clock trunk: tree builder on [llength $clock_nets] nets"
