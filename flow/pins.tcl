# PIN ORDERS

proc bits {name width {low 0}} {
  set names {}
  for {set i $low} {$i < $low + $width} {incr i} {
    lappend names "${name}\[$i\]"
  }
  return $names
}

# Each pair's samples, errors and decisions lie together, bit by bit.
proc west_pair {pair} {
  set names {}
  for {set i 0} {$i < 12} {incr i} {
    lappend names "smp_data\[[expr {12 * $pair + $i}]\]" "fb_error\[[expr {12 * $pair + $i}]\]"
    if {$i >= 8} {
      lappend names "fb_decision\[[expr {4 * $pair + $i - 8}]\]"
    }
  }
  return $names
}

proc east_pair {pair} {
  set names {}
  for {set i 0} {$i < 12} {incr i} {
    lappend names "dm_soft\[[expr {12 * $pair + $i}]\]"
    if {$i >= 8} {
      lappend names "dm_decision\[[expr {4 * $pair + $i - 8}]\]"
    }
  }
  return $names
}

# West edge from south to north: scan, pairs 0 and 1, clock and control, pairs 2 and 3, ring.
set west {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend west scan_en test_mode
lappend west {*}[west_pair 0] {*}[west_pair 1]
lappend west smp_valid smp_frame rst_n clk fb_valid
lappend west {*}[west_pair 2] {*}[west_pair 3]
lappend west ring_rst_n ring_clk ring_in_valid {*}[bits ring_in_data 32]

# East edge from south to north: dm_* by pair, ring at the north end.
set east [list dm_valid dm_frame]
for {set pair 0} {$pair < 4} {incr pair} {
  lappend east {*}[east_pair $pair]
}
lappend east ring_out_valid {*}[bits ring_out_data 32]

# Every port must be on one of the two lists, exactly once.
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set listed [lsort [concat $west $east]]
if {$listed ne [lsort -unique $listed] || $listed ne [lsort $ports]} {
  error "pin order: lists and ports differ"
}

# PLACEMENT

# Pins are spread evenly over the core's height on M4 tracks, 2 um in from each corner.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc place_edge {names x low high} {
  set track_pitch 0.048
  set track_offset 0.012
  set step [expr {($high - $low) / [llength $names]}]
  set y [expr {$low + $step / 2}]
  foreach name $names {
    set snapped [expr {round(($y - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
    place_pin -pin_name $name -layer M4 -location [list $x $snapped] -pin_size {0.192 0.024}
    set y [expr {$y + $step}]
  }
}
set low [expr {double([$core yMin]) / $dbu + 2}]
set high [expr {double([$core yMax]) / $dbu - 2}]
# A pin is placed by its centre, half its length inside the die edge.
place_edge $west [expr {double([$die xMin]) / $dbu + 0.096}] $low $high
place_edge $east [expr {double([$die xMax]) / $dbu - 0.096}] $low $high
