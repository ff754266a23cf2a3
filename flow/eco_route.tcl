set step $::env(ECO_ROUTE_STEP)
source [file join [file dirname [info script]] def_routing.tcl]
set work $::env(ECO_ROUTE_WORK)
set dry_run [expr {[info exists ::env(ECO_ROUTE_DRY_RUN)] && $::env(ECO_ROUTE_DRY_RUN) eq "1"}]

# LISTED NETS
set listed {}
set handle [open $::env(ECO_ROUTE_NETS)]
while {[gets $handle line] >= 0} {
  set name [string trim $line]
  if {$name eq ""} continue
  if {[dict exists $listed $name]} {
    error "eco route: $name is listed twice"
  }
  dict set listed $name 1
}
close $handle
if {![dict size $listed]} {
  error "eco route: no net listed in $::env(ECO_ROUTE_NETS)"
}

# SHAPES OF A WIRE
# Segments as rectangles, vias at their origin with their boxes on every layer they span. The path
# iterator leaves out the rectangles of a wire (the router's patches), so callers add those.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$item cget -point]
        set x [$point getX]
        set y [$point getY]
        set boxes {}
        foreach box [$via getBoxes] {
          lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
        lappend shapes [list via $via $x $y $boxes]
      } else {
        lappend shapes [list segment [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  $item -delete
  $path -delete
  $paths -delete
  return $shapes
}

# Boxes of the shapes above on one list, each as {layer x1 y1 x2 y2}.
proc shape_boxes {shapes} {
  set boxes {}
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lappend boxes {*}[lindex $shape 4]
    } else {
      lappend boxes [lrange $shape 1 end]
    }
  }
  return $boxes
}

proc gap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max(0, $bx1 - $ax2, $ax1 - $bx2)}]
  set dy [expr {max(0, $by1 - $ay2, $ay1 - $by2)}]
  return [expr {hypot($dx, $dy)}]
}

proc subtract {rects zone} {
  lassign $zone zx1 zy1 zx2 zy2
  set pieces {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$x2 <= $zx1 || $zx2 <= $x1 || $y2 <= $zy1 || $zy2 <= $y1} {
      lappend pieces $rect
      continue
    }
    if {$x1 < $zx1} { lappend pieces [list $x1 $y1 $zx1 $y2] }
    if {$zx2 < $x2} { lappend pieces [list $zx2 $y1 $x2 $y2] }
    set cx1 [expr {max($x1, $zx1)}]
    set cx2 [expr {min($x2, $zx2)}]
    if {$y1 < $zy1} { lappend pieces [list $cx1 $y1 $cx2 $zy1] }
    if {$zy2 < $y2} { lappend pieces [list $cx1 $zy2 $cx2 $y2] }
  }
  return $pieces
}

# RULE EXTENTS OF A HELD NET
# Where a new wire must keep the held net's non-default spacing: its segments and via boxes on the
# signal layers, each as {layer x1 y1 x2 y2 spacing}. The router tapers a rule net to the default
# rule at its pins, and in the release database other nets come within default spacing of the
# trunks' and tree roots' pin stacks (up to 61 nm from the pin), so a zone of taper_reach around
# each of the net's own pins is left out.
set taper_reach 100
proc rule_extents {net} {
  set rule [$net getNonDefaultRule]
  set tech [[ord::get_db] getTech]
  set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set zones {}
  set pin_boxes {}
  foreach iterm [$net getITerms] {
    lappend pin_boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pin_boxes [$bterm getBBox]
  }
  foreach box $pin_boxes {
    lappend zones [list [expr {[$box xMin] - $::taper_reach}] [expr {[$box yMin] - $::taper_reach}] \
      [expr {[$box xMax] + $::taper_reach}] [expr {[$box yMax] + $::taper_reach}]]
  }
  set extents {}
  foreach box [shape_boxes [wire_shapes [$net getWire]]] {
    set layer [lindex $box 0]
    set level [$layer getRoutingLevel]
    if {$level < $bottom || $level > $top} continue
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL" || [$layer_rule getSpacing] <= [$layer getSpacing]} continue
    set pieces [list [lrange $box 1 end]]
    foreach zone $zones {
      set pieces [subtract $pieces $zone]
    }
    foreach piece $pieces {
      lappend extents [list $layer {*}$piece [$layer_rule getSpacing]]
    }
  }
  return $extents
}

# MARKERS AND THE NETS THEY ADD
# A marker of the router's or checker's report: type, sources, box in um and layer.
set marker_pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)}

# A held net without a rule that shares a marker with a routed net is routed in the next round too,
# since the router cannot move it where it stands and does not see every rule against it (the
# corner spacing of M2 to M4 against held wires, run eco8). A marker that names no such net (routed
# nets alone, or one with a cell's pin or a keep-out) brings in every held net without a rule that
# has a shape within 0.5 um of it, when NEAR (a proc giving {name ...} for a box in database units)
# is given. A net with a rule is never added, so the routed net must move. Returns a dict of names.
proc held_nets_to_add {block found listed branches held {near ""}} {
  set dbu [$block getDbUnitsPerMicron]
  set added {}
  foreach {all type sources bx1 by1 bx2 by2 layer_name} $found {
    set mine {}
    set others {}
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^net:(.*)$} $source -> name]} continue
      if {[dict exists $listed $name] || [dict exists $branches $name]} {
        lappend mine $name
      } else {
        lappend others $name
      }
    }
    if {![llength $mine]} continue
    set candidates {}
    set ruled {}
    foreach name $others {
      set net [$block findNet $name]
      if {$net eq "NULL" || ![dict exists $held $name]} continue
      if {[$net getNonDefaultRule] ne "NULL"} {
        lappend ruled $name
      } elseif {[dict get $held $name] >= 2} {
        lappend candidates $name
      }
    }
    set reason "in the marker"
    if {![llength $candidates] && $near ne ""} {
      set reason "within 0.5 um"
      set grow [expr {$dbu / 2}]
      foreach name [$near [expr {round($bx1 * $dbu) - $grow}] [expr {round($by1 * $dbu) - $grow}] \
        [expr {round($bx2 * $dbu) + $grow}] [expr {round($by2 * $dbu) + $grow}]] {
        if {![dict exists $held $name]} continue
        if {[[$block findNet $name] getNonDefaultRule] ne "NULL"} {
          lappend ruled $name
        } elseif {[dict get $held $name] >= 2} {
          lappend candidates $name
        }
      }
    }
    set ruled [lsort -unique $ruled]
    if {[llength $ruled]} {
      puts "eco route: marker $type on $layer_name of [join $mine { }] with [join $ruled { }], under a rule: the routed net must move"
    }
    foreach name [lsort -unique $candidates] {
      if {![dict exists $added $name]} {
        puts "eco route: marker $type on $layer_name at $bx1 $by1 of [join $mine { }]: $name ($reason) is routed in the next round"
      }
      dict set added $name 1
    }
  }
  return $added
}

proc write_added {path added} {
  set handle [open $path w]
  foreach name [dict keys $added] {
    puts $handle $name
  }
  close $handle
}

# PINS AND CONNECTIVITY
# A pin's boxes as {layer x1 y1 x2 y2}.
proc iterm_boxes {iterm} {
  set boxes {}
  foreach pair [$iterm getGeometries] {
    lassign $pair layer rect
    lappend boxes [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $boxes
}

proc bterm_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Whether any box of A touches or overlaps any box of B on the same layer.
proc touches {a b} {
  foreach box_a $a {
    foreach box_b $b {
      if {[lindex $box_a 0] eq [lindex $box_b 0] && [gap [lrange $box_a 1 4] [lrange $box_b 1 4]] == 0} {
        return 1
      }
    }
  }
  return 0
}

# Joins a net's pins through ITEMS, each a list of boxes that are one piece of wire. Returns a
# dict with 'pins' (each pin's name and object, in the net's order), 'roots' (each pin's group)
# and 'item_roots' (each item's group); pins and items in one group touch through wire.
proc join_pins {net items} {
  set pins {}
  set all {}
  foreach iterm [$net getITerms] {
    lappend pins [list [$iterm getName] $iterm]
    lappend all [iterm_boxes $iterm]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName] $bterm]
    lappend all [bterm_boxes $bterm]
  }
  set pin_count [llength $all]
  lappend all {*}$items
  set count [llength $all]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {![touches [lindex $all $i] [lindex $all $j]]} continue
      set root_i $i
      while {$parent($root_i) != $root_i} { set root_i $parent($root_i) }
      set root_j $j
      while {$parent($root_j) != $root_j} { set root_j $parent($root_j) }
      set parent($root_j) $root_i
    }
  }
  set roots {}
  for {set i 0} {$i < $count} {incr i} {
    set root $i
    while {$parent($root) != $root} { set root $parent($root) }
    lappend roots $root
  }
  return [dict create pins $pins roots [lrange $roots 0 $pin_count-1] item_roots [lrange $roots $pin_count end]]
}

# The net patches of a DEF written by write_def, as a dict of net name to {layer x1 y1 x2 y2}
# boxes. Every line of its NETS with a rectangle must parse.
proc def_patches {path} {
  set tech [[ord::get_db] getTech]
  set patches {}
  set handle [open $path]
  set section ""
  set rect_lines 0
  set name ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^(NETS|END NETS)\M} $line -> section]} continue
    if {$section ne "NETS"} continue
    if {[regexp {^\s+- (\S+)} $line -> name]} continue
    if {![string match {* RECT *} $line]} continue
    incr rect_lines
    if {![regexp {(?:\+ ROUTED|NEW) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
      $line -> layer_name x y dx1 dy1 dx2 dy2]} {
      error "eco route: unparsed patch of net $name: $line"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "eco route: unknown layer in a patch of net $name: $line"
    }
    dict lappend patches $name [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
  }
  close $handle
  if {!$rect_lines} {
    error "eco route: no patch found in the nets of $path"
  }
  return $patches
}

# EXPORT
# The router runs in a scratch session read from DEF, since it is known to crash on nets made
# special in the database itself.
# CHECK
# The router keeps the minimum spacing to the held special wires but does not see the 20 nm corner
# to corner spacing of M2 to M4 against them (13 markers in run swap1, 94 in run eco8). The
# router's own checker, run on the spliced database where every net is regular, finds them. A held
# net without a rule in a marker of a listed net joins the list of the next round, where the router
# sees both. A held net with a rule stays, and its corner gets a keep-out in the next round instead.
# Keep-outs over the whole marker, grown by 20 or 4 nm, also covered the new wire's own end and
# blocked pin access on M2 (run swap1).
if {$step eq "check"} {
  read_db $::env(ECO_ROUTE_OUT)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # The checker's memory grows with the area of its box (on release 1.4's final database a box of
  # 150 by 78 um passed 19 GB, one of 20 by 20 um peaked at 2.8 GB), and a timing ECO changes nets
  # all over the block. So the check runs on tiles of 20 um that a listed net's pins or wire come
  # within 1 um of, joined along each row into boxes of up to five tiles.
  set tile [expr {20 * $dbu}]
  set grow $dbu
  set tiles {}
  foreach name [dict keys $listed] {
    set net [$block findNet $name]
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [[$iterm getInst] getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    set rects [lmap box $boxes {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    if {[$net getWire] ne "NULL"} {
      foreach box [shape_boxes [wire_shapes [$net getWire]]] {
        lappend rects [lrange $box 1 4]
      }
    }
    foreach rect $rects {
      lassign $rect rx1 ry1 rx2 ry2
      for {set ty [expr {max(0, ($ry1 - $grow) / $tile)}]} {$ty <= ($ry2 + $grow) / $tile} {incr ty} {
        for {set tx [expr {max(0, ($rx1 - $grow) / $tile)}]} {$tx <= ($rx2 + $grow) / $tile} {incr tx} {
          dict set tiles $ty $tx 1
        }
      }
    }
  }
  set die [$block getDieArea]
  set check_boxes {}
  foreach ty [lsort -integer [dict keys $tiles]] {
    set first ""
    foreach tx [lsort -integer [dict keys [dict get $tiles $ty]]] {
      if {$first ne "" && $tx == $last + 1 && $tx - $first < 5} {
        set last $tx
        continue
      }
      if {$first ne ""} {
        lappend check_boxes [list $first $last $ty]
      }
      set first $tx
      set last $tx
    }
    lappend check_boxes [list $first $last $ty]
  }
  set report ""
  set index 0
  foreach item $check_boxes {
    lassign $item first last ty
    set box [list [expr {$first * $tile}] [expr {$ty * $tile}] \
      [expr {min(($last + 1) * $tile, [$die xMax])}] [expr {min(($ty + 1) * $tile, [$die yMax])}]]
    incr index
    file delete $work/check_$index.rpt
    drt::check_drc -box $box -output_file $work/check_$index.rpt -marker_name eco_route_$index
    set handle [open $work/check_$index.rpt]
    append report [read $handle] "\n"
    close $handle
  }
  set tile_count [llength [concat {*}[lmap ty [dict keys $tiles] {dict keys [dict get $tiles $ty]}]]]
  puts "eco route: checker run on [llength $check_boxes] boxes covering $tile_count tiles of 20 um"
  # A marker near the edge of two boxes can be written by both.
  set own 0
  set seen {}
  set keepouts [open $work/keepouts.txt a]
  set added {}
  foreach {all type sources bx1 by1 bx2 by2 layer} [regexp -all -inline $marker_pattern $report] {
    if {[dict exists $seen $all]} continue
    dict set seen $all 1
    set sources [regexp -all -inline {\S+} $sources]
    set mine 0
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name] && [dict exists $listed $name]} {
        set mine 1
      }
    }
    if {!$mine} continue
    incr own
    puts "eco route: marker $type on $layer at $bx1 $by1 ($sources)"
    foreach source $sources {
      if {![regexp {^net:(.*)$} $source -> name] || [dict exists $listed $name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getNonDefaultRule] ne "NULL"} {
        puts $keepouts [list $layer [expr {round($bx1 * $dbu)}] [expr {round($by1 * $dbu)}] \
          [expr {round($bx2 * $dbu)}] [expr {round($by2 * $dbu)}] $name]
      } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        dict set added $name 1
      }
    }
  }
  close $keepouts
  write_added $work/check_added.txt $added
  puts "eco route: [dict size $added] held nets without a rule in those markers are routed in the next round"
  set total [dict size $seen]
  if {$total != [llength [lsort -unique [regexp -all -inline {violation type:[^\n]*\n[^\n]*\n[^\n]*} $report]]]} {
    error "eco route: unparsed markers in the checker's reports"
  }
  puts "eco route: $own markers of listed nets, [expr {$total - $own}] of other nets alone left as they were"
  set handle [open $work/check.txt w]
  puts $handle $own
  close $handle
  puts "eco route: check done"
  exit
}

if {$step eq "export"} {
  read_db $::env(ECO_ROUTE_IN)
  set block [ord::get_db_block]
  foreach name [dict keys $listed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco route: listed net $name is not in $::env(ECO_ROUTE_IN)"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      error "eco route: listed net $name is special or a supply"
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      error "eco route: listed net $name has fewer than two pins"
    }
    set rule [$net getNonDefaultRule]
    puts "eco route: $name, [llength [$net getITerms]] instance pins, [llength [$net getBTerms]] ports, rule [expr {$rule eq "NULL" ? "default" : [$rule getName]}], [expr {[$net getWire] eq "NULL" ? "no wire" : "with a wire"}]"
  }
  write_def $work/input.def
  puts "eco route: export done"
  exit
}

# SCRATCH SESSION
if {$step eq "route"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $work/input.def
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]

  set patches [def_patches $work/input.def]

  # KEPT NETS
  # A listed net that only gained pins keeps its wire, and only a branch from its new pins to the
  # wire is routed: its wire stays where the release routed it, next to pins and wires that the
  # router found crowded (in run swap1 the QN of select_cycles, rerouted whole, could not reach its
  # old OA211 pin again between the held wires of its neighbours). The net is held like the others,
  # its new pins go to a branch net, and the branch net gets a port on the wire: a junction box on a
  # straight segment of M2 to M5, nearest the new pins, with a hole in the held segment around it so
  # that the junction keeps the held net's spacing. The splice joins the wire and the branch. A net
  # whose wire reaches a pin of another listed net lost that pin, and is routed anew.
  set kept {}
  set holes {}
  if {!$dry_run} {
    set listed_pins {}
    foreach name [dict keys $listed] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco route: listed net $name is not in the scratch DEF"
      }
      foreach iterm [$net getITerms] {
        lappend listed_pins [list $name [iterm_boxes $iterm]]
      }
    }
    set index 0
    foreach name [dict keys $listed] {
      set net [$block findNet $name]
      if {[$net getWire] eq "NULL"} continue
      set shapes [wire_shapes [$net getWire]]
      set items {}
      foreach shape $shapes {
        lappend items [shape_boxes [list $shape]]
      }
      set own_patches [expr {[dict exists $patches $name] ? [dict get $patches $name] : {}}]
      foreach patch $own_patches {
        lappend items [list $patch]
      }
      set boxes [concat {*}$items]
      set lost ""
      foreach entry $listed_pins {
        lassign $entry other pin_boxes
        if {$other ne $name && [touches $pin_boxes $boxes]} {
          set lost $other
          break
        }
      }
      if {$lost ne ""} {
        puts "eco route: $name, routed anew: its wire reaches a pin of $lost"
        continue
      }
      set joined [join_pins $net $items]
      set wire_roots [lsort -unique [dict get $joined item_roots]]
      set reached {}
      set new_pins {}
      foreach pin [dict get $joined pins] root [dict get $joined roots] {
        if {$root in $wire_roots} {
          lappend reached $pin
        } else {
          lappend new_pins $pin
        }
      }
      if {[llength $wire_roots] != 1 || [llength $reached] < 2 || ![llength $new_pins] || [$net getBTerms] ne ""} {
        puts "eco route: $name, routed anew: its wire joins [llength $reached] pins in [llength $wire_roots] groups, [llength $new_pins] pins off it"
        continue
      }
      # The junction: nearest the new pins' centre, at least 150 nm from a segment's ends (its vias)
      # and with a hole of three pitches on either side that no other shape of the net comes near.
      set cx 0.0
      set cy 0.0
      foreach pin $new_pins {
        set box [[[lindex $pin 1] getInst] getBBox]
        set cx [expr {$cx + ([$box xMin] + [$box xMax]) / 2.0 / [llength $new_pins]}]
        set cy [expr {$cy + ([$box yMin] + [$box yMax]) / 2.0 / [llength $new_pins]}]
      }
      set best ""
      set best_distance 1e18
      foreach shape $shapes {
        if {[lindex $shape 0] ne "segment"} continue
        lassign $shape kind layer x1 y1 x2 y2
        set level [$layer getRoutingLevel]
        if {$level < 2 || $level > 5} continue
        set half [expr {max([$layer getWidth], 20)}]
        set reach [expr {$half + 3 * [$layer getPitch]}]
        set margin [expr {150 + $reach}]
        set horizontal [expr {$x2 - $x1 > $y2 - $y1}]
        if {$horizontal} {
          lassign [list $x1 $x2 $cx] low high target
        } else {
          lassign [list $y1 $y2 $cy] low high target
        }
        if {$high - $low < 2 * $margin} continue
        set at [expr {round(min(max($target, $low + $margin), $high - $margin))}]
        if {$horizontal} {
          set junction [list [expr {$at - $half}] $y1 [expr {$at + $half}] $y2]
          set hole [list [expr {$at - $reach}] $y1 [expr {$at + $reach}] $y2]
          set distance [expr {abs($at - $cx) + abs(($y1 + $y2) / 2.0 - $cy)}]
        } else {
          set junction [list $x1 [expr {$at - $half}] $x2 [expr {$at + $half}]]
          set hole [list $x1 [expr {$at - $reach}] $x2 [expr {$at + $reach}]]
          set distance [expr {abs(($x1 + $x2) / 2.0 - $cx) + abs($at - $cy)}]
        }
        if {$distance >= $best_distance} continue
        set clear 1
        foreach box $boxes {
          if {[lindex $box 0] ne $layer || [lrange $box 1 4] eq [list $x1 $y1 $x2 $y2]} continue
          if {[gap [lrange $box 1 4] $hole] < [$layer getSpacing] * 2} {
            set clear 0
            break
          }
        }
        if {!$clear} continue
        set best [list $layer [list $x1 $y1 $x2 $y2] $junction $hole]
        set best_distance $distance
      }
      if {$best eq ""} {
        puts "eco route: $name, routed anew: no straight segment of M2 to M5 takes a junction"
        continue
      }
      lassign $best layer segment junction hole
      incr index
      set branch_name eco_branch_$index
      if {[$block findNet $branch_name] ne "NULL"} {
        error "eco route: net $branch_name exists already"
      }
      set branch [odb::dbNet_create $block $branch_name]
      $branch setSigType [$net getSigType]
      if {[$net getNonDefaultRule] ne "NULL"} {
        $branch setNonDefaultRule [$net getNonDefaultRule]
      }
      set names {}
      foreach pin $new_pins {
        set iterm [lindex $pin 1]
        $iterm disconnect
        $iterm connect $branch
        lappend names [lindex $pin 0]
      }
      set bterm [odb::dbBTerm_create $branch eco_junction_$index]
      $bterm setIoType INOUT
      $bterm setSigType [$net getSigType]
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer {*}$junction
      $bpin setPlacementStatus FIRM
      dict set kept $name [list $branch_name [$layer getName] {*}$junction]
      dict set holes $name [list $layer $segment $hole]
      puts "eco route: $name, wire kept: branch $branch_name from [join $names { }] to a junction on [$layer getName] at [join $junction { }], [format %.2f [expr {$best_distance / 1000.0}]] um from the new pins"
    }
  }
  set branches {}
  set handle [open $work/kept.txt w]
  dict for {name line} $kept {
    puts $handle [list $name {*}$line]
    dict set branches [lindex $line 0] 1
  }
  close $handle

  # CHANGED NETS
  foreach name [dict keys $listed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco route: listed net $name is not in the scratch DEF"
    }
    if {!$dry_run && [$net getWire] ne "NULL" && ![dict exists $kept $name]} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # HELD NETS
  # Every other net becomes special, each segment and via of its wire a special wire shape, so the
  # router takes it as fixed. The router is not known to keep a special net's non-default spacing,
  # so the rule extents of nets with a rule become keep-outs, grown by the rule's extra spacing.
  # Their design-rule width is the layer's, since a wide keep-out would otherwise draw the
  # wide-metal spacing of M4 and up.
  set start [clock seconds]
  set swires {}
  set extents {}
  set held {}
  set shapes 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([dict exists $listed $name] && ![dict exists $kept $name])} continue
    if {[dict exists $branches $name]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      if {[$net getNonDefaultRule] ne "NULL"} {
        lappend extents {*}[rule_extents $net]
      }
      set swire [odb::dbSWire_create $net ROUTED]
      foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] eq "via"} {
          lassign $shape kind via x y
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          lassign $shape kind layer x1 y1 x2 y2
          set pieces [list [list $x1 $y1 $x2 $y2]]
          if {[dict exists $holes $name]} {
            lassign [dict get $holes $name] hole_layer segment hole
            if {$hole_layer eq $layer && $segment eq [list $x1 $y1 $x2 $y2]} {
              set pieces [subtract $pieces $hole]
            }
          }
          foreach piece $pieces {
            odb::dbSBox_create $swire $layer {*}$piece NONE
          }
        }
        incr shapes
      }
      dict set swires $name $swire
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    dict set held $name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  }

  # The held nets' patches, from the DEF.
  set count 0
  dict for {name boxes} $patches {
    if {[dict exists $listed $name] && ![dict exists $kept $name]} continue
    foreach box $boxes {
      odb::dbSBox_create [dict get $swires $name] {*}$box NONE
      incr count
    }
  }
  set patches $count

  # Keep-outs where an earlier round left a marker of the listed nets (see CHECK): a square of 8 nm
  # on the held net's corner nearest the marker. The router keeps its 18 nm to the square, so the
  # new wire's corner ends at least 22 nm from the held one.
  set marked 0
  if {[file exists $work/keepouts.txt]} {
    set handle [open $work/keepouts.txt]
    while {[gets $handle line] >= 0} {
      lassign $line layer_name mx1 my1 mx2 my2 held_name
      set layer [$tech findLayer $layer_name]
      set held_net [$block findNet $held_name]
      if {$layer eq "NULL" || $held_net eq "NULL"} {
        error "eco route: unread keep-out $line"
      }
      set cx [expr {($mx1 + $mx2) / 2.0}]
      set cy [expr {($my1 + $my2) / 2.0}]
      set best ""
      set best_distance 1e9
      foreach swire [$held_net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $layer} continue
          foreach px [list [$box xMin] [$box xMax]] {
            foreach py [list [$box yMin] [$box yMax]] {
              set distance [expr {hypot($px - $cx, $py - $cy)}]
              if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $px $py]
              }
            }
          }
        }
      }
      if {$best eq "" || $best_distance > 40} {
        error "eco route: no corner of $held_name on $layer_name near the marker at $cx $cy"
      }
      lassign $best px py
      odb::dbObstruction_create $block $layer [expr {$px - 4}] [expr {$py - 4}] [expr {$px + 4}] [expr {$py + 4}]
      incr marked
    }
    close $handle
  }
  puts "eco route: $marked keep-outs at the markers of earlier rounds"

  foreach extent $extents {
    lassign $extent layer x1 y1 x2 y2 spacing
    set grow [expr {$spacing - [$layer getSpacing]}]
    set keepout [odb::dbObstruction_create $block $layer [expr {$x1 - $grow}] [expr {$y1 - $grow}] \
      [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
    $keepout setEffectiveWidth [$layer getWidth]
  }
  puts "eco route: [dict size $held] nets held, $shapes wire shapes and $patches patches made special, [llength $extents] rule keep-outs, [expr {[clock seconds] - $start}] s"

  # Held nets with a shape in a box, from an index of the held shapes in tiles of 1 um that is
  # built on the first call.
  proc near_held {x1 y1 x2 y2} {
    set tile [[ord::get_db_block] getDbUnitsPerMicron]
    if {![info exists ::near_index]} {
      set ::near_index {}
      dict for {name swire} $::swires {
        foreach box [$swire getWires] {
          for {set ty [expr {[$box yMin] / $tile}]} {$ty <= [$box yMax] / $tile} {incr ty} {
            for {set tx [expr {[$box xMin] / $tile}]} {$tx <= [$box xMax] / $tile} {incr tx} {
              dict lappend ::near_index "$tx $ty" [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
      }
    }
    set names {}
    for {set ty [expr {max(0, $y1 / $tile)}]} {$ty <= $y2 / $tile} {incr ty} {
      for {set tx [expr {max(0, $x1 / $tile)}]} {$tx <= $x2 / $tile} {incr tx} {
        if {![dict exists $::near_index "$tx $ty"]} continue
        foreach item [dict get $::near_index "$tx $ty"] {
          lassign $item name bx1 by1 bx2 by2
          if {$bx2 < $x1 || $x2 < $bx1 || $by2 < $y1 || $y2 < $by1} continue
          lappend names $name
        }
      }
    }
    return [lsort -unique $names]
  }

  # ROUTE
  # One detailed route at a time on this machine.
  set_thread_count $::env(ECO_ROUTE_CORES)
  source $::env(FASTROUTE_TCL)
  pin_access
  # The global router does not count special signal wires against its capacity (on the release
  # database it derated M2 to M7 by 25.7 to 32.4 %, its layer adjustment and the supply grid), so its
  # guides can run through full gcells, and the detailed router must find the way there.
  global_route -congestion_report_file $work/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  if {$dry_run} {
    puts "eco route: dry run, no detailed route; the listed nets keep the wires they came with"
  } else {
    # The iterations are capped, since a marker that stays for a few iterations stayed for twenty
    # in trial changed1 of run eco8, and the next round with more nets is cheaper than waiting.
    set iterations [expr {min($::env(DETAILED_ROUTE_END_ITERATION), $::env(ECO_ROUTE_ITERATIONS))}]
    set drc_report $work/route_drc.rpt
    file delete $drc_report
    detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1 -drc_report_iter_step 5
    set violations [detailed_route_num_drvs]
    if {![file exists $drc_report]} {
      error "eco route: the router wrote no report $drc_report"
    }
    set handle [open $drc_report]
    set report [read $handle]
    close $handle
    set found [regexp -all -inline $marker_pattern $report]
    set markers [expr {[llength $found] / 8}]
    if {$markers != [regexp -all -line {^violation type:} $report]} {
      error "eco route: unparsed markers in $drc_report"
    }
    puts "eco route: the router ends with $violations violations, $markers markers in $drc_report after at most $iterations iterations"
    if {!$markers && $violations} {
      error "eco route: the router counts $violations violations but reports no marker"
    }
    set handle [open $work/route_markers.txt w]
    puts $handle $markers
    close $handle
    if {$markers} {
      set added [held_nets_to_add $block $found $listed $branches $held near_held]
      write_added $work/added.txt $added
      puts "eco route: $markers router markers, [dict size $added] held nets without a rule to add"
      puts "eco route: route done"
      exit
    }
  }

  foreach name [dict keys $listed] {
    set routed $name
    if {[dict exists $kept $name]} {
      set routed [lindex [dict get $kept $name] 0]
    }
    if {[[$block findNet $routed] getWire] eq "NULL"} {
      error "eco route: listed net $name is unrouted"
    }
  }
  set handle [open $work/route_markers.txt w]
  puts $handle 0
  close $handle
  write_def $work/scratch.def
  puts "eco route: route done"
  exit
}

# SPLICE
# The listed nets' routing is read from the scratch DEF's text and written into the input database
# with the wire encoder, path by path as the DEF reader does it. Nothing else is changed.
if {$step ne "splice"} {
  error "eco route: unknown step $step"
}
read_db $::env(ECO_ROUTE_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Kept nets (see KEPT NETS): each with its branch net and junction.
if {![file exists $work/kept.txt]} {
  error "eco route: no $work/kept.txt from the route step"
}
set kept {}
set handle [open $work/kept.txt]
while {[gets $handle line] >= 0} {
  if {[llength $line] != 7 || ![dict exists $listed [lindex $line 0]]} {
    error "eco route: unread line of kept.txt: $line"
  }
  dict set kept [lindex $line 0] [lrange $line 1 end]
}
close $handle
set wanted $listed
dict for {name line} $kept {
  dict set wanted [lindex $line 0] 1
}
set statements [net_statements $work/scratch.def $wanted]
set old_statements [net_statements $work/input.def $kept]

set failures {}
set new_boxes {}
set patches {}
set old_boxes {}
set input_patches [def_patches $work/input.def]
foreach name [dict keys $listed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: listed net $name is not in $::env(ECO_ROUTE_IN)"
  }
  set routed $name
  if {[dict exists $kept $name]} {
    set routed [lindex [dict get $kept $name] 0]
  }
  if {![dict exists $statements $routed]} {
    error "eco route: net $routed is not in the scratch DEF's nets"
  }
  set tokens [regexp -all -inline {\S+} [dict get $statements $routed]]
  set rule [$net getNonDefaultRule]
  set scratch_rule ""
  set index [lsearch -exact $tokens NONDEFAULTRULE]
  if {$index > 0} {
    set scratch_rule [lindex $tokens $index+1]
  }
  if {$scratch_rule ne [expr {$rule eq "NULL" ? "" : [$rule getName]}]} {
    lappend failures "$name was routed with rule '$scratch_rule' in the scratch session"
  }
  if {[$net getWire] ne "NULL"} {
    if {[dict exists $kept $name]} {
      set boxes {}
      foreach box [shape_boxes [wire_shapes [$net getWire]]] {
        lappend boxes $box
      }
      if {[dict exists $input_patches $name]} {
        lappend boxes {*}[dict get $input_patches $name]
      }
      dict set old_boxes $name $boxes
    }
    odb::dbWire_destroy [$net getWire]
  }
  if {[dict exists $kept $name]} {
    # The kept wire's routing from the input DEF, and the branch as further paths.
    if {![dict exists $old_statements $name]} {
      error "eco route: kept net $name is not in the input DEF's nets"
    }
    set old_tokens [regexp -all -inline {\S+} [dict get $old_statements $name]]
    set tokens [list + ROUTED {*}[routing_tokens $name $old_tokens] NEW {*}[routing_tokens $routed $tokens] {;}]
  }
  dict set patches $name [encode_routing $net $tokens]
}

# CHECKS
# Opens: every pin of a listed net must reach its wire through touching boxes on one layer, a via
# joining its own layers.
foreach name [dict keys $listed] {
  set net [$block findNet $name]
  set shapes [wire_shapes [$net getWire]]
  set items {}
  foreach shape $shapes {
    lappend items [shape_boxes [list $shape]]
  }
  foreach patch [dict get $patches $name] {
    lappend items [list $patch]
  }
  # A kept net's own wire is the release's, so its new boxes are the branch's.
  foreach box [concat [shape_boxes $shapes] [dict get $patches $name]] {
    if {![dict exists $old_boxes $name] || [lsearch -exact [dict get $old_boxes $name] $box] < 0} {
      lappend new_boxes $box
    }
  }
  set joined [join_pins $net $items]
  set groups {}
  foreach pin [dict get $joined pins] root [dict get $joined roots] {
    dict lappend groups $root [lindex $pin 0]
  }
  if {[dict size $groups] != 1} {
    lappend failures "$name is open: [dict size $groups] separate groups of pins: [join [dict values $groups] { | }]"
  }
  puts "eco route: $name, [llength $shapes] shapes, [llength [dict get $patches $name]] patches, [llength [dict get $joined pins]] pins in [dict size $groups] groups[expr {[dict exists $kept $name] ? ", its wire kept" : ""}]"
}

# Rule spacing: no new box may come nearer a held net's rule extents than the rule's spacing.
set extents {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $listed [$net getName]]} continue
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    foreach extent [rule_extents $net] {
      lappend extents [list [$net getName] {*}$extent]
    }
  }
}
foreach box $new_boxes {
  foreach extent $extents {
    lassign $extent held layer x1 y1 x2 y2 spacing
    if {[lindex $box 0] ne $layer} continue
    set distance [gap [lrange $box 1 4] [list $x1 $y1 $x2 $y2]]
    if {$distance < $spacing} {
      lappend failures "new [$layer getName] box ([join [lrange $box 1 4]]) is [format %.1f $distance] from $held, whose rule asks $spacing"
    }
  }
}
puts "eco route: [llength $new_boxes] new boxes checked against [llength $extents] rule extents of held nets"

foreach name [dict keys $listed] {
  set antenna [check_antennas -net $name]
  if {$antenna != 0} {
    lappend failures "$name has $antenna antenna violations"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "eco route: FAIL $failure"
  }
  error "eco route: [llength $failures] failures in the splice checks"
}
write_db $::env(ECO_ROUTE_OUT)
write_def $work/output.def
puts "eco route: splice done"
