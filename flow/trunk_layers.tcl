# TRUNK LAYER CHECK

set database $::env(TRUNK_LAYERS_DB)
set tech_lef $::env(TRUNK_LAYERS_TECH_LEF)
set minimum_share 0.80
set upper_layers {M6 M7}
# Wire within this reach (um) of a cell on the net belongs to the via stack at its pin.
set stack_reach 1.0

if {[catch {read_db $database} message]} {
  error "trunk layers: cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "trunk layers: $database holds no block"
}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# WIDTH TABLES
# The database keeps the LEF58 width tables only in a form that Tcl cannot read, so they are taken
# from the technology LEF. Every layer that carries them must give one list of widths.
set width_tables {}
set handle [open $tech_lef]
set text [read $handle]
close $handle
set layer_name ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer_name $name
    continue
  }
  if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer_name} {
    set layer_name ""
    continue
  }
  if {$layer_name eq "" || ![string match *WIDTHTABLE* $line] || [string match *LEF58_WIDTHTABLE* $line]} continue
  if {![regexp {WIDTHTABLE((?:\s+[0-9.]+)+)\s*;} $line -> widths]} {
    error "trunk layers: unparsed width table of $layer_name in $tech_lef: $line"
  }
  dict set width_tables $layer_name [lmap width $widths {expr {round($width * $dbu)}}]
}
foreach name $upper_layers {
  if {![dict exists $width_tables $name]} {
    error "trunk layers: no width table for $name in $tech_lef"
  }
}

proc allowed_width {layer width} {
  set name [$layer getName]
  if {[dict exists $::width_tables $name]} {
    return [expr {$width in [dict get $::width_tables $name]}]
  }
  return [expr {$width == [$layer getWidth]}]
}

# TRUNK NETS
# Trunk nets run along the strip between trunk buffers. Tap nets run from a tap to its region's
# gates and match stages, and are held to the width tables only.
set trunk_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clock_trunk_.*_buffer$} $name]} {
    set role trunk
  } elseif {[regexp {^clock_tap_\d+_buffer$} $name]} {
    set role tap
  } else {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    error "trunk layers: $name drives no net"
  }
  lappend trunk_nets [list [$output getNet] $role]
}
if {![llength $trunk_nets]} {
  error "trunk layers: no trunk net in $database"
}

# The part of the interval lo..hi outside the zones, each {lo hi} on the same axis.
proc outside_length {lo hi zones} {
  set pieces [list [list $lo $hi]]
  foreach zone $zones {
    lassign $zone zone_lo zone_hi
    set next {}
    foreach piece $pieces {
      lassign $piece a b
      if {$zone_hi <= $a || $b <= $zone_lo} {
        lappend next $piece
        continue
      }
      if {$a < $zone_lo} { lappend next [list $a $zone_lo] }
      if {$zone_hi < $b} { lappend next [list $zone_hi $b] }
    }
    set pieces $next
  }
  set length 0
  foreach piece $pieces {
    set length [expr {$length + [lindex $piece 1] - [lindex $piece 0]}]
  }
  return $length
}

# PATCHES
# The router's patch often continues a wire's end or a via's landing, so it is judged, as the deck
# judges it, by the rectangle that it forms with the net's own shapes on its layer. A patch that
# stands alone or bends the wire keeps its own size.
proc wire_boxes {wire} {
  set boxes {}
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
        foreach box [$via getBoxes] {
          dict lappend boxes [$box getTechLayer] [list [expr {[$point getX] + [$box xMin]}] \
            [expr {[$point getY] + [$box yMin]}] [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]]
        }
      } else {
        dict lappend boxes [$shape getTechLayer] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  $item -delete
  $path -delete
  $paths -delete
  return $boxes
}

proc merged_rectangle {rect boxes} {
  set grown 1
  while {$grown} {
    set grown 0
    lassign $rect x1 y1 x2 y2
    foreach box $boxes {
      lassign $box bx1 by1 bx2 by2
      set inside [expr {$x1 <= $bx1 && $bx2 <= $x2 && $y1 <= $by1 && $by2 <= $y2}]
      set along_x [expr {$by1 == $y1 && $by2 == $y2 && $bx1 <= $x2 && $x1 <= $bx2}]
      set along_y [expr {$bx1 == $x1 && $bx2 == $x2 && $by1 <= $y2 && $y1 <= $by2}]
      set covers [expr {$bx1 <= $x1 && $x2 <= $bx2 && $by1 <= $y1 && $y2 <= $by2}]
      if {$inside || !($along_x || $along_y || $covers)} continue
      set rect [list [expr {min($x1, $bx1)}] [expr {min($y1, $by1)}] [expr {max($x2, $bx2)}] [expr {max($y2, $by2)}]]
      set grown 1
      break
    }
  }
  return $rect
}

# WIRES
set failures {}
set rows {}
set layer_names {}
set totals {trunk {all 0 upper 0} tap {all 0 upper 0}}
foreach entry $trunk_nets {
  lassign $entry net role
  set net_name [$net getName]
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    lappend failures "$net_name carries no non-default rule"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend failures "$net_name is not routed"
    continue
  }

  set reach [expr {round($stack_reach * $dbu)}]
  set stacks {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend stacks [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }

  set lengths {}
  set stack_length 0
  set ruled_upper 0
  # The decoder cannot hand a patch's rectangle to Tcl, so patches are read from the wire's opcodes
  # (a rectangle opcode and three operands, offsets from the current point), in the same order.
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) != 14} continue
    lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
  }
  set patch 0
  set patch_rects {}
  set unread 0

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set path_rule ""
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    switch -- $op \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION {
        set layer [$decoder getLayer]
        set path_rule ""
        set previous ""
      } \
      $odb::dbWireDecoder_RULE {
        set path_rule [$decoder getRule]
        if {$rule eq "NULL" || [$path_rule getNonDefaultRule] ne $rule} {
          lappend failures "$net_name has a path under a rule other than its own"
        }
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne "" && $point ne $previous} {
          lassign $previous x1 y1
          lassign $point x2 y2
          if {$x1 != $x2 && $y1 != $y2} {
            lappend failures "$net_name has a diagonal segment on [$layer getName] at $x1 $y1"
          }
          set width [expr {$path_rule eq "" ? [$layer getWidth] : [$path_rule getWidth]}]
          if {![allowed_width $layer $width]} {
            lappend failures [format "%s has a wire %.3f um wide on %s at (%.3f, %.3f), not in the layer's width table" \
              $net_name [expr {$width / double($dbu)}] [$layer getName] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
          }
          if {$y1 == $y2} {
            set zones {}
            foreach stack $stacks {
              lassign $stack sx1 sy1 sx2 sy2
              if {$sy1 <= $y1 && $y1 <= $sy2} { lappend zones [list $sx1 $sx2] }
            }
            set full [expr {abs($x2 - $x1)}]
            set outside [outside_length [expr {min($x1, $x2)}] [expr {max($x1, $x2)}] $zones]
          } else {
            set zones {}
            foreach stack $stacks {
              lassign $stack sx1 sy1 sx2 sy2
              if {$sx1 <= $x1 && $x1 <= $sx2} { lappend zones [list $sy1 $sy2] }
            }
            set full [expr {abs($y2 - $y1)}]
            set outside [outside_length [expr {min($y1, $y2)}] [expr {max($y1, $y2)}] $zones]
          }
          set name [$layer getName]
          dict incr lengths $name $outside
          set stack_length [expr {$stack_length + $full - $outside}]
          if {$name in $::upper_layers && $path_rule ne ""} {
            incr ruled_upper $outside
          }
          if {$name ni $layer_names} {
            lappend layer_names $name
          }
        }
        set previous $point
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set layer [$decoder getLayer]
        set previous [lrange [$decoder getPoint] 0 1]
        foreach box [$via getBoxes] {
          set box_layer [$box getTechLayer]
          if {[$box_layer getType] ne "ROUTING"} continue
          set width [expr {min([$box getDX], [$box getDY])}]
          if {![allowed_width $box_layer $width]} {
            lappend failures [format "%s has a via landing %.3f um wide on %s (%s), not in the layer's width table" \
              $net_name [expr {$width / double($dbu)}] [$box_layer getName] [$via getName]]
          }
        }
      } \
      $odb::dbWireDecoder_RECT {
        if {$patch >= [llength $patches]} {
          lappend failures "$net_name has more patches than its wire's opcodes hold"
          continue
        }
        lassign [lindex $patches $patch] dx1 dy1 dx2 dy2
        incr patch
        lassign $previous x y
        lappend patch_rects [list $layer $x $y [list [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
          [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]]
      } \
      $odb::dbWireDecoder_ITERM - \
      $odb::dbWireDecoder_BTERM {} \
      default {
        lappend failures "$net_name has a wire item of kind $op that this check does not read"
        set unread 1
      }
  }
  $decoder -delete

  # The path iterator crashes on a wire item that the decoder could not read.
  if {!$unread && [llength $patch_rects]} {
    set net_boxes [wire_boxes $wire]
    foreach item $patch_rects {
      lassign $item layer x y rect
      lassign [merged_rectangle $rect [expr {[dict exists $net_boxes $layer] ? [dict get $net_boxes $layer] : {}}]] \
        mx1 my1 mx2 my2
      set width [expr {min($mx2 - $mx1, $my2 - $my1)}]
      if {![allowed_width $layer $width]} {
        lappend failures [format "%s has a patch on %s at (%.3f, %.3f) that is not part of a rectangle of a width in the layer's width table (%.3f um)" \
          $net_name [$layer getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$width / double($dbu)}]]
      }
    }
  }

  set all 0
  dict for {name length} $lengths {
    incr all $length
  }
  dict set totals $role all [expr {[dict get $totals $role all] + $all}]
  dict set totals $role upper [expr {[dict get $totals $role upper] + $ruled_upper}]
  set share [expr {$all > 0 ? double($ruled_upper) / $all : 0.0}]
  if {$role eq "trunk" && $share < $minimum_share} {
    lappend failures [format "%s has %.1f %% of its %.1f um on %s under its rule (at least %.0f %%)" \
      $net_name [expr {100 * $share}] [expr {$all / double($dbu)}] [join $upper_layers { and }] [expr {100 * $minimum_share}]]
  }
  lappend rows [list $net_name $role [expr {$rule eq "NULL" ? "none" : [$rule getName]}] $lengths $all $ruled_upper \
    $stack_length $share]
}

# TABLE
set layer_names [lsort -dictionary $layer_names]
set header [format "%-20s %-5s %-12s" net role rule]
foreach name $layer_names {
  append header [format " %8s" $name]
}
append header [format " %9s %9s %8s %7s" outside ruled stack share]
puts "trunk layers: lengths in um outside the via stacks at the buffers; ruled is on [join $upper_layers { and }] under the net's rule"
puts "trunk layers: $header"
foreach row $rows {
  lassign $row net_name role rule_name lengths all ruled_upper stack_length share
  set line [format "%-20s %-5s %-12s" $net_name $role $rule_name]
  foreach name $layer_names {
    set length [expr {[dict exists $lengths $name] ? [dict get $lengths $name] : 0}]
    append line [format " %8.1f" [expr {$length / double($dbu)}]]
  }
  append line [format " %9.1f %9.1f %8.1f %6.1f%%" [expr {$all / double($dbu)}] [expr {$ruled_upper / double($dbu)}] \
    [expr {$stack_length / double($dbu)}] [expr {100 * $share}]]
  puts "trunk layers: $line"
}
foreach role {trunk tap} {
  set all [dict get $totals $role all]
  set upper [dict get $totals $role upper]
  puts [format "trunk layers: total %-5s nets %8.1f um, %8.1f um ruled on %s (%.1f %%)" $role \
    [expr {$all / double($dbu)}] [expr {$upper / double($dbu)}] [join $upper_layers { and }] \
    [expr {$all > 0 ? 100.0 * $upper / $all : 0.0}]]
}
set trunk_all [dict get $totals trunk all]
if {$trunk_all == 0} {
  lappend failures "the trunk nets have no wire outside their via stacks"
} elseif {double([dict get $totals trunk upper]) / $trunk_all < $minimum_share} {
  lappend failures [format "the trunk has %.1f %% of its length on %s under its rule (at least %.0f %%)" \
    [expr {100.0 * [dict get $totals trunk upper] / $trunk_all}] [join $upper_layers { and }] [expr {100 * $minimum_share}]]
}

foreach failure $failures {
  puts "trunk layers: FAIL $failure"
}
if {[llength $failures]} {
  puts "trunk layers: FAIL [llength $failures] failures in $database"
} else {
  puts "trunk layers: PASS"
}
