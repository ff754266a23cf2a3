# CLOCK TRUNK TRACE
# Prints the rising clk arrival at every trunk and tap buffer's input and output, and the mean
# arrival of the registers below each tap, at one corner, with placement estimates or with a SPEF.
# Comparing a database's estimates with its extraction shows at which stage the routed trunk gains
# delay. On a routed database it also prints each trunk net's wire length by layer.
source $::env(AXC_ROOT)/flow/session.tcl
set corner $::env(TRACE_CORNER)
axc_session $corner $::env(TRACE_DB)

# TRACE_NDR (for example "-width *2 -spacing *2") puts another rule on the trunk and tap nets
# before the estimate, to show what the rule's width does to the estimated arrivals.
if {[info exists ::env(TRACE_NDR)] && $::env(TRACE_NDR) ne ""} {
  create_ndr -name trunk_trace {*}$::env(TRACE_NDR)
  set ruled 0
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^clock_(trunk|tap)_} [$net getName]]} {
      assign_ndr -ndr trunk_trace -net [$net getName]
      incr ruled
    }
  }
  puts "trunk trace: rule $::env(TRACE_NDR) on $ruled trunk and tap nets"
}
if {[info exists ::env(TRACE_SPEF)] && $::env(TRACE_SPEF) ne ""} {
  read_spef $::env(TRACE_SPEF)
  set source extracted
} else {
  estimate_parasitics -placement
  set source estimated
}
puts "trunk trace: $::env(TRACE_DB) $corner $source"

proc arrival {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    error "trunk trace: no pin $pin_name"
  }
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF" || abs($value) > 1e6} {
    error "trunk trace: no clock arrival at $pin_name"
  }
  return $value
}

# TRUNK STAGES
set block [ord::get_db_block]
set stages 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^clock_(trunk|tap)_.*_buffer$} $name]} continue
  set net [[$inst findITerm Y] getNet]
  set lengths {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [odb::dbWirePathShape_shape_get $shape]
        if {![$box isSegment]} continue
        set layer [[$box getTechLayer] getName]
        set length [expr {max([$box getDX], [$box getDY]) / double([$block getDbUnitsPerMicron])}]
        if {![dict exists $lengths $layer]} {
          dict set lengths $layer 0.0
        }
        dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
      }
    }
  }
  # Before detailed routing the global route's guides stand in for the wires.
  set kind wire
  if {![dict size $lengths]} {
    set kind guides
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      set length [expr {max([$box dx], [$box dy]) / double([$block getDbUnitsPerMicron])}]
      if {![dict exists $lengths $layer]} {
        dict set lengths $layer 0.0
      }
      dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
    }
  }
  set layers [join [lmap {layer length} $lengths {format "%s %.1f" $layer $length}] ", "]
  lassign [$inst getLocation] x y
  puts [format "trunk trace: stage %-28s x %7.2f  in %6.1f  out %6.1f  net %-24s %s" $name \
    [expr {$x / double([$block getDbUnitsPerMicron])}] [arrival $name/A] [arrival $name/Y] [$net getName] \
    [expr {$layers eq "" ? "unrouted" : "$kind $layers"}]]
  incr stages
}
if {!$stages} {
  error "trunk trace: no trunk buffers in $::env(TRACE_DB)"
}

# REGISTERS BELOW EACH TAP
# A register belongs to the tap whose buffer lies upstream of its clock pin.
set tap_of_net {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_tap_(\d+)_buffer$} [$inst getName]]} {
    dict set tap_of_net [[[$inst findITerm Y] getNet] getName] [regsub {_buffer$} [$inst getName] ""]
  }
}
set sums {}
set counts {}
set count 0
set total 0.0
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock] || [llength [get_property $pin clocks]] == 0} continue
  if {[get_name [lindex [get_property $pin clocks] 0]] ne "clk"} continue
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || abs($value) > 1e6} continue
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set net [$iterm getNet]
  set tap ""
  for {set depth 0} {$depth < 20 && $tap eq ""} {incr depth} {
    if {[dict exists $tap_of_net [$net getName]]} {
      set tap [dict get $tap_of_net [$net getName]]
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set upstream ""
    foreach candidate [[$driver getInst] getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
        set upstream $candidate
      }
    }
    if {$upstream eq ""} break
    set net [$upstream getNet]
    if {$net eq "NULL"} break
  }
  if {$tap eq ""} {
    set tap other
  }
  dict incr counts $tap
  if {![dict exists $sums $tap]} {
    dict set sums $tap 0.0
  }
  dict set sums $tap [expr {[dict get $sums $tap] + $value}]
  incr count
  set total [expr {$total + $value}]
}
foreach tap [lsort [dict keys $sums]] {
  puts [format "trunk trace: registers below %-12s %5d  mean %6.1f" $tap [dict get $counts $tap] \
    [expr {[dict get $sums $tap] / [dict get $counts $tap]}]]
}
if {!$count} {
  error "trunk trace: no clk register arrivals"
}
puts [format "trunk trace: registers on clk %d  mean %6.1f" $count [expr {$total / $count}]]
