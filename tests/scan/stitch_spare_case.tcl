read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]
set chain_index [expr {[info exists ::env(SPARE_CASE_CHAIN)] ? $::env(SPARE_CASE_CHAIN) : 5}]
# A clock left tied makes the case that the shift simulation must refuse.
set clock_state [expr {[info exists ::env(SPARE_CASE_CLOCK)] ? $::env(SPARE_CASE_CLOCK) : "live"}]
if {$clock_state ni {live tied}} {
  error "stitch spare: SPARE_CASE_CLOCK is $clock_state, not live or tied"
}

# CHAIN FILE
set headers {}
set chains {}
set file [open $::env(SCAN_CHAINS)]
set number 0
while {[gets $file line] >= 0} {
  incr number
  if {[regexp {^chain (\d+): (\d+) flops, (scan_in\[\d+\] to scan_out\[\d+\]), (inverting|not inverting)$} \
         $line -> index length ports polarity]} {
    dict set headers $index [list $length $ports $polarity]
    dict set chains $index {}
  } elseif {[dict size $chains] && [regexp {^\S+$} $line]} {
    dict lappend chains $index $line
  } else {
    error "stitch spare: $::env(SCAN_CHAINS):$number: unparsed line: $line"
  }
}
close $file
if {![dict exists $chains $chain_index]} {
  error "stitch spare: no chain $chain_index in $::env(SCAN_CHAINS)"
}

# UNUSED SPARE FLOPS
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_flop_\d+$} [$inst getName] -> module]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [$net getName] eq "spare_${module}_tie_low"} {
      lappend spares $inst
    }
  }
}
if {![llength $spares]} {
  error "stitch spare: no spare flop on its tie"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# NEAREST LINK
# Only links on which A's QN drives B's SI directly are taken, so no hold buffer or lockup latch
# sits between the two.
set best {}
set flops [dict get $chains $chain_index]
for {set position 0} {$position < [llength $flops] - 1} {incr position} {
  set from [$block findInst [lindex $flops $position]]
  set to [$block findInst [lindex $flops $position+1]]
  if {$from eq "NULL" || $to eq "NULL"} {
    error "stitch spare: chain $chain_index flop $position or its successor is not in the database"
  }
  set link [[$to findITerm SI] getNet]
  if {$link eq "NULL" || [[$from findITerm QN] getNet] ne $link} continue
  lassign [centre $from] x0 y0
  lassign [centre $to] x1 y1
  foreach spare $spares {
    lassign [centre $spare] x y
    set distance [expr {abs($x - ($x0 + $x1) / 2) + abs($y - ($y0 + $y1) / 2)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $position $from $to $spare]
    }
  }
}
if {$best eq ""} {
  error "stitch spare: chain $chain_index has no direct link"
}
lassign $best distance position from to spare

# STITCH
# The spare takes A's clock net and A's scan output on D, and its QN drives B's SI. There is no scan
# mux and no placement or routing change, so the database serves the shift simulation only.
# The tie net is dont_touch, and odb refuses to change a dont_touch net, so the flag is lifted for
# the edit and put back.
regexp {^(spare_\d+)_} [$spare getName] -> module
set tie [$block findNet ${module}_tie_low]
set link [[$to findITerm SI] getNet]
set clock [[$from findITerm CLK] getNet]
$tie setDoNotTouch 0
[$spare findITerm D] disconnect
[$spare findITerm D] connect $link
if {$clock_state eq "live"} {
  [$spare findITerm CLK] disconnect
  [$spare findITerm CLK] connect $clock
}
$tie setDoNotTouch 1
[$to findITerm SI] disconnect
set scan_out [odb::dbNet_create $block "[$spare getName]_scan_out"]
[$spare findITerm QN] connect $scan_out
[$to findITerm SI] connect $scan_out
puts [format "stitch spare: %s between %s and %s (chain %d, flop %d), %.1f um from the link, clock %s on %s" \
  [$spare getName] [$from getName] [$to getName] $chain_index $position \
  [expr {double($distance) / [$block getDbUnitsPerMicron]}] $clock_state \
  [[[$spare findITerm CLK] getNet] getName]]
write_db $::env(SPARE_CASE_DATABASE)

# CHAIN FILE WITH THE SPARE
# DFFHQNx1 has only QN, so the chain's polarity turns over.
set file [open $::env(SPARE_CASE_CHAINS) w]
dict for {index flops} $chains {
  lassign [dict get $headers $index] length ports polarity
  if {$index == $chain_index} {
    incr length
    set polarity [dict get {inverting {not inverting} {not inverting} inverting} $polarity]
    set flops [linsert $flops $position+1 [$spare getName]]
  }
  puts $file "chain $index: $length flops, $ports, $polarity"
  foreach flop $flops {
    puts $file $flop
  }
}
close $file
