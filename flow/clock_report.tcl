# CLOCK TREE REPORT
#
# Insertion delay and skew of clk and ring_clk at every register and SRAM clock pin, at the port
# registers of each port group, and at the SRAMs, in the functional mode at one corner.
# It fails when
#   * a register or SRAM clock pin has no clock arrival (a sink that the tree does not reach);
#   * a net of the clock network drives more than CLOCK_MAX_FANOUT sinks (the tree is not built:
#     before clock tree synthesis the port net drives every register);
#   * an SRAM is clocked more than CLOCK_SRAM_BAND ps ahead of the mean of its station, the registers
#     that drive its inputs or take its outputs (a late SRAM clock costs hold buffers and read-path
#     setup, which sign-off's timing judges; it is printed here).
# Sign-off judges port registers against the mean arrival itself; this report only prints them.
#
# Environment: CLOCK_DB (database), CLOCK_SPEF (optional; placement estimates without it),
# CLOCK_CORNER (slow or fast, default slow), AXC_ROOT, FLOW_HOME.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set max_fanout [expr {[info exists ::env(CLOCK_MAX_FANOUT)] ? $::env(CLOCK_MAX_FANOUT) : 64}]
set sram_band [expr {[info exists ::env(CLOCK_SRAM_BAND)] ? $::env(CLOCK_SRAM_BAND) : 50.0}]
set failures {}

# LIBRARIES, DATABASE, CONSTRAINTS
source $platform/liberty_suppressions.tcl
set suffix [dict get {slow SS fast FF} $corner]
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {L SL} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(CLOCK_DB)
set ::env(PLATFORM_DIR) $platform
source $::env(AXC_ROOT)/flow/rc.tcl
set ::clock_tree_built 1
read_sdc $::env(AXC_ROOT)/constraints/axc_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
puts "clock report: $::env(CLOCK_DB), $corner corner, func, $parasitics"

# CLOCK NETWORK FANOUT
set block [ord::get_db_block]
foreach port {clk ring_clk} {
  set queue [list [[$block findBTerm $port] getNet]]
  set seen {}
  set widest 0
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr sinks
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|ICG|CKINV|HB)} [$master getName]] || ![$master isSequential] && ![$master isBlock]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
    if {$sinks > $widest} {
      set widest $sinks
      set widest_net [$net getName]
    }
    if {$sinks > $max_fanout} {
      lappend failures "$port: net [$net getName] drives $sinks sinks (tree not built; at most $max_fanout)"
    }
  }
  puts [format "clock report: %s network of %d nets, widest %s with %d sinks" $port [dict size $seen] $widest_net $widest]
}

# ARRIVALS
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF" || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc summary {label values} {
  set n [llength $values]
  if {!$n} {
    return [format "clock report: %-34s none" $label]
  }
  set sorted [lsort -real $values]
  set sum 0.0
  foreach v $values { set sum [expr {$sum + $v}] }
  set mean [expr {$sum / $n}]
  return [list $mean [format "clock report: %-34s %6d pins  min %6.1f  mean %6.1f  max %6.1f  skew %6.1f ps" \
    $label $n [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]]
}

set clock_of {}
set arrivals {clk {} ring_clk {}}
set sram_pins {}
set unclocked 0
foreach pin [sta::all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  set value [arrival $pin]
  if {![llength $clocks] || $value eq ""} {
    incr unclocked
    if {$unclocked <= 5} {
      lappend failures "[get_full_name $pin] has no clock arrival"
    }
    continue
  }
  set name [get_name [lindex $clocks 0]]
  set cell [get_cells -of_objects $pin]
  dict set clock_of [get_full_name $cell] [list $name $value]
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins [list $inst $value $cell]
  } else {
    dict lappend arrivals $name $value
  }
}
if {$unclocked > 5} {
  lappend failures "[expr {$unclocked - 5}] more clock pins without a clock arrival"
}

set means {}
foreach name {clk ring_clk} {
  lassign [summary "$name, all registers" [dict get $arrivals $name]] mean text
  puts $text
  dict set means $name $mean
}

# PORT REGISTERS
proc registers_of {pins} {
  set found {}
  foreach pin $pins {
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
    dict set found [get_full_name $cell] 1
  }
  return [dict keys $found]
}

foreach {label ports direction} {
  "west inputs smp_* (clk)" smp_* in
  "west outputs fb_* (clk)" fb_* out
  "east outputs dm_* (clk)" dm_* out
  "ring inputs ring_in_* (ring_clk)" ring_in_* in
  "ring outputs ring_out_* (ring_clk)" ring_out_* out
} {
  if {$direction eq "in"} {
    set pins [sta::get_fanout -from [get_ports $ports] -endpoints_only -flat]
  } else {
    set pins [sta::get_fanin -to [get_ports $ports] -startpoints_only -flat]
  }
  set values {}
  set clock ""
  foreach pin [registers_of $pins] {
    if {[dict exists $clock_of $pin]} {
      lassign [dict get $clock_of $pin] clock value
      lappend values $value
    }
  }
  if {![llength $values]} {
    lappend failures "no port register found for $ports"
    continue
  }
  lassign [summary $label $values] mean text
  puts "$text  (mean [format %+.1f [expr {$mean - [dict get $means $clock]}]] ps from the $clock mean)"
}

# SRAMS AGAINST THEIR STATIONS
# A station is the set of registers that drive the SRAM's inputs or take its outputs.
set worst_ahead 0.0
set worst_behind 0.0
foreach item $sram_pins {
  lassign $item inst value cell
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $cell] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "clk"} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set station [registers_of [concat \
    [sta::get_fanin -to $inputs -startpoints_only -flat] \
    [sta::get_fanout -from $outputs -endpoints_only -flat]]]
  set sum 0.0
  set n 0
  foreach name $station {
    if {![dict exists $clock_of $name] || $name eq [get_full_name $cell]} continue
    lassign [dict get $clock_of $name] clock v
    set sum [expr {$sum + $v}]
    incr n
  }
  if {!$n} {
    lappend failures "[$inst getName]: no register drives or reads it"
    continue
  }
  set offset [expr {$value - $sum / $n}]
  puts [format "clock report: SRAM %-36s %6.1f ps, %+6.1f ps from its %d station registers" \
    [$inst getName] $value $offset $n]
  set worst_ahead [expr {min($worst_ahead, $offset)}]
  set worst_behind [expr {max($worst_behind, $offset)}]
  if {-$offset > $sram_band} {
    lappend failures [format "%s clocked %.1f ps ahead of its station (at most %.0f ps)" [$inst getName] [expr {-$offset}] $sram_band]
  }
}
puts [format "clock report: %d SRAMs, from their stations: earliest %+.1f ps, latest %+.1f ps" \
  [llength $sram_pins] $worst_ahead $worst_behind]
set sram_values {}
foreach item $sram_pins {
  lappend sram_values [lindex $item 1]
}
if {[llength $sram_values]} {
  puts [lindex [summary "SRAMs" $sram_values] end]
}

# VERDICT
foreach failure $failures {
  puts "clock report: FAIL $failure"
}
if {[llength $failures]} {
  puts "clock report: FAIL [llength $failures] findings"
  exit 1
}
puts "clock report: PASS"
