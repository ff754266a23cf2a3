# DELAY MATCH BELOW THE TAPS

# The tree builder builds each net below a tap to a depth of its own and does not balance the gated
# nets against the ungated ones, so the branches of one tap arrive up to 80 ps apart. Each branch
# is measured by the mean arrival of its registers and delayed at its tap, by delay buffers ahead
# of its clock gate or delay stage, to the latest branch of the block.
set ::match_block [ord::get_db_block]
set match_step $::env(AXC_SRAM_CLOCK_DELAY)
set match_master [[ord::get_db] findMaster $::env(AXC_CLOCK_DELAY_CELL)]

proc match_mean {net} {
  set nets [list $net]
  set sum 0.0
  set count 0
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
      }
    }
  }
  if {!$count} {
    return ""
  }
  return [expr {$sum / $count}]
}

# branches: root input pin, output net
set branches {}
for {set tap 0} {$tap < $::env(AXC_CLOCK_TAPS)} {incr tap} {
  set tap_net [$::match_block findNet clock_tap_$tap]
  # The clock trunk removes a tap that clocks nothing; any other missing tap is an error.
  if {$tap_net eq "NULL" && [$::match_block findInst clock_tap_${tap}_buffer] eq "NULL" &&
      [info exists ::trunk_taps_removed] && $tap in $::trunk_taps_removed} {
    continue
  }
  if {$tap_net eq "NULL"} {
    error "clock match: no net clock_tap_$tap"
  }
  foreach iterm [$tap_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    if {![string match ICG* [[$inst getMaster] getName]] && ![string match clock_match_* [$inst getName]]} continue
    set net [[$inst findITerm $output] getNet]
    if {[match_mean $net] eq ""} {
      error "clock match: no registers below [$net getName]"
    }
    lappend branches [list $iterm $net]
  }
}

proc match_delay_chain {block master iterm count serial} {
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set cell [odb::dbInst_create $block $master clock_match_delay_${serial}_$i]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set output [odb::dbNet_create $block clock_match_delay_${serial}_${i}_y]
    $output setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    set net $output
  }
  $iterm disconnect
  $iterm connect $net
}

# Two rounds: the first from the estimate of one delay buffer, the second on the timed result.
set serial 0
set added {}
foreach round {1 2} {
  set means {}
  set target ""
  foreach branch $branches {
    lassign $branch iterm net
    set mean [match_mean $net]
    lappend means $mean
    if {$target eq "" || $mean > $target} {
      set target $mean
    }
  }
  set inserted 0
  foreach branch $branches mean $means {
    lassign $branch iterm net
    set count [expr {int(round(($target - $mean) / $match_step))}]
    if {$count <= 0} continue
    match_delay_chain $::match_block $match_master $iterm $count $serial
    dict incr added [$net getName] $count
    incr serial
    incr inserted $count
  }
  puts [format "clock match: round %d, branches %.1f to %.1f ps, %d delay buffers" $round \
    [tcl::mathfunc::min {*}$means] $target $inserted]
  global_connect
  estimate_parasitics -placement
}
foreach branch $branches {
  lassign $branch iterm net
  set mean [match_mean $net]
  puts [format "clock match:   %-44s %6.1f ps, %d delay buffers" [$net getName] $mean \
    [expr {[dict exists $added [$net getName]] ? [dict get $added [$net getName]] : 0}]]
}
