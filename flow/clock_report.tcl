set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set max_fanout [expr {[info exists ::env(CLOCK_MAX_FANOUT)] ? $::env(CLOCK_MAX_FANOUT) : 64}]
set sram_ahead [expr {[info exists ::env(CLOCK_SRAM_AHEAD)] ? $::env(CLOCK_SRAM_AHEAD) : 50.0}]
set sram_behind [expr {[info exists ::env(CLOCK_SRAM_BEHIND)] ? $::env(CLOCK_SRAM_BEHIND) : 25.0}]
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

# CLOCK NETS WITHOUT PARASITICS
# A net that the SPEF misses is timed without its wire, which reads early and passes, so it fails.
set unannotated {}
if {$parasitics ne "placement estimates"} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    error "clock report: parasitic annotation report not understood"
  }
  puts "clock report: $count drivers without parasitics in the SPEF"
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL"} {
      dict set unannotated [string map {\\ ""} [get_full_name $net]] 1
    }
  }
}

# CLOCK NETWORK FANOUT
# Before the tree is built the port net drives every register, so a wide net fails the report.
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
    set plain [string map {\\ ""} [$net getName]]
    if {[dict exists $unannotated $plain]} {
      lappend failures "$port: net $plain has no parasitics in the SPEF"
    }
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
set spare_flops 0
source $::env(AXC_ROOT)/flow/spare_module.tcl
foreach pin [sta::all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  set value [arrival $pin]
  if {![llength $clocks] || $value eq ""} {
    # A spare flop waits on its own module's tie until an ECO clocks it.
    if {[spare_tied_clock $block [get_full_name [get_cells -of_objects $pin]]]} {
      incr spare_flops
      continue
    }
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
puts "clock report: $spare_flops spare flops on their own tie left out"

set means {}
foreach name {clk ring_clk} {
  lassign [summary "$name, all registers" [dict get $arrivals $name]] mean text
  puts $text
  dict set means $name $mean
}

# PORT REGISTERS
# Sign-off judges the port registers against the mean arrival itself, so they are only printed here.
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
# The station of an SRAM is the set of registers that drive its inputs or take its outputs. The
# specification allows an SRAM clock from 50 ps ahead of the station's mean to 25 ps behind it: an
# early SRAM launches its read data early into the station, and a late one costs hold buffers on
# its inputs and setup on its read path.
if {![llength $sram_pins]} {
  lappend failures "no SRAM clock pin found"
}
set offsets {}
foreach item $sram_pins {
  lassign $item inst value cell
  set macro [get_full_name $cell]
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
    if {![dict exists $clock_of $name] || $name eq $macro} continue
    lassign [dict get $clock_of $name] clock v
    set sum [expr {$sum + $v}]
    incr n
  }
  if {!$n} {
    lappend failures "$macro: no register drives or reads it"
    continue
  }
  set offset [expr {$value - $sum / $n}]
  set verdict ""
  if {-$offset > $sram_ahead} {
    set verdict "  outside the window"
    lappend failures [format "%s clocked %.1f ps ahead of its station (at most %.0f ps)" $macro [expr {-$offset}] $sram_ahead]
  } elseif {$offset > $sram_behind} {
    set verdict "  outside the window"
    lappend failures [format "%s clocked %.1f ps behind its station (at most %.0f ps)" $macro $offset $sram_behind]
  }
  puts [format "clock report: SRAM %-36s %6.1f ps, %+6.1f ps from its %d station registers%s" \
    $macro $value $offset $n $verdict]
  lappend offsets $offset
}
if {[llength $offsets]} {
  puts [format "clock report: %d SRAMs, from their stations: earliest %+.1f ps, latest %+.1f ps (window -%.0f to +%.0f ps)" \
    [llength $sram_pins] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $sram_ahead $sram_behind]
}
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
