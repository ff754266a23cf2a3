# SCAN FLOPS BY CLOCK DOMAIN

set block [ord::get_db_block]
set chains $::env(AXC_SCAN_CHAINS)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The domain of a flop is the port or the cell (the clock mux) that its clock comes from,
# looking through buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return "undriven"
}

set domains {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}
# A scan flop whose clock is open or tied cannot shift. The spare flops are plain DFFHQNx1, so they
# never get here.
dict for {root insts} $domains {
  set tie [$block findInst $root]
  if {$root eq "undriven" || ($tie ne "NULL" && [string match TIE* [[$tie getMaster] getName]])} {
    error "scan stitch: [llength $insts] scan flops without a clock, first [[lindex $insts 0] getName]"
  }
}

set main ""
dict for {root insts} $domains {
  puts "scan stitch: [llength $insts] flops clocked from $root"
  if {$main eq "" || [llength $insts] > [llength [dict get $domains $main]]} {
    set main $root
  }
}

# CHAIN ORDER

# Chains run in bands of equal count from south to north. Each goes east along the lower half of its
# band and back west along the upper half, so it starts and ends at the west edge. Flops of other
# domains (the ring slave) are spliced into the northern chain just ahead of its last two flops,
# with a lockup latch at each change of domain, so that every chain ends on a core flop.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set main_flops {}
foreach inst [dict get $domains $main] {
  lappend main_flops [list $inst {*}[centre $inst]]
}
set main_flops [lsort -integer -index 2 $main_flops]
set tail {}
dict for {root insts} $domains {
  if {$root eq $main} continue
  set group {}
  foreach inst $insts {
    lappend group [list $inst {*}[centre $inst]]
  }
  lappend tail {*}[lsort -integer -decreasing -index 1 $group]
}

set total [expr {[llength $main_flops] + [llength $tail]}]
set order {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {$total / $chains + ($chain < $total % $chains)}]
  if {$chain == $chains - 1} {
    set size [expr {[llength $main_flops] - $start}]
  }
  set band [lrange $main_flops $start [expr {$start + $size - 1}]]
  incr start $size
  set half [expr {[llength $band] / 2}]
  set out [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  set entries [concat $out $back]
  if {$chain == $chains - 1} {
    set entries [concat [lrange $entries 0 end-2] $tail [lrange $entries end-1 end]]
  }
  set flops {}
  foreach entry $entries {
    lappend flops [lindex $entry 0]
  }
  lappend order $flops
}

# The first stage of a synchronizer may feed only its second stage, so no chain ends on one,
# where scan_out would be a second load.
proc is_first_stage {inst} {
  foreach pattern $::env(AXC_SYNC_FIRST) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}
set fixed {}
foreach flops $order {
  if {[is_first_stage [lindex $flops end]]} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }
  lappend fixed $flops
}
set order $fixed

# STITCH

proc new_cell {block master name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set scan_enable [[$block findBTerm scan_en] getNet]
set buffer BUFx2_ASAP7_75t_L
set latch DLLx1_ASAP7_75t_L
set lockups 0
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]

for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lindex $order $chain]
  foreach inst $flops {
    [$inst findITerm SE] connect $scan_enable
  }

  # scan_in to the first flop through a buffer at the pin
  set port [$block findBTerm "scan_in\[$chain\]"]
  set box [$port getBBox]
  set pin_x [expr {[[$block getCoreArea] xMin]}]
  set pin_y [$box yMin]
  set port_net [$port getNet]
  set cell [new_cell $block $buffer "scan_in_buffer_$chain" $pin_x $pin_y]
  [$cell findITerm A] connect $port_net
  set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
  [$cell findITerm Y] connect $net
  [[lindex $flops 0] findITerm SI] connect $net

  # flop to flop, with a lockup latch where the domain changes
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set previous [lindex $flops [expr {$i - 1}]]
    set inst [lindex $flops $i]
    set net [output_net $block $previous QN]
    if {[clock_root [$previous findITerm CLK]] ne [clock_root [$inst findITerm CLK]]} {
      lassign [centre $inst] x y
      set cell [new_cell $block $latch "scan_lockup_$lockups" $x $y]
      [$cell findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$cell findITerm D] connect $net
      set net [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
      [$cell findITerm Q] connect $net
      incr lockups
    }
    [$inst findITerm SI] connect $net
  }

  # last flop to scan_out through a buffer at the pin, in place of the RTL's tie
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  if {[llength [$port_net getITerms]] > 1 || [llength [$port_net getBTerms]] > 1} {
    error "scan stitch: [$port getName] shares its net with other pins"
  }
  set net $port_net
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input "NULL"
    if {[string match BUF* $master]} {
      set input [[$inst findITerm A] getNet]
    } elseif {![string match TIE* $master]} {
      error "scan stitch: [$port getName] is driven by $master, not by a tie or a port buffer"
    }
    odb::dbInst_destroy $inst
    if {$net ne $port_net} {
      odb::dbNet_destroy $net
    }
    if {$input eq "NULL" || [llength [$input getITerms]] > 1 || [llength [$input getBTerms]] > 0} {
      break
    }
    set net $input
  }
  set last [lindex $flops end]
  set box [$port getBBox]
  set cell [new_cell $block $buffer "scan_out_buffer_$chain" $pin_x [$box yMin]]
  [$cell findITerm A] connect [output_net $block $last QN]
  [$cell findITerm Y] connect $port_net

  set names {}
  foreach inst $flops {
    lappend names [$inst getName]
  }
  puts $report "chain $chain: [llength $flops] flops, scan_in\[$chain\] to scan_out\[$chain\], [expr {[llength $flops] % 2 ? "inverting" : "not inverting"}]"
  puts $report [join $names "\n"]
  puts "scan stitch: chain $chain has [llength $flops] flops"
}
close $report
puts "scan stitch: $lockups lockup latches"
