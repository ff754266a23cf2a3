read_db $::env(NDR_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set out $::env(NDR_OUT)

# Metal rectangles of a wire, {layer xMin yMin xMax yMax on_rule} each, its segments and the metal
# of its vias alike, since a via's enclosure keeps the same spacing as a segment. on_rule is 1 on a
# path written under the net's rule and 0 on default-rule wiring, such as the taper at a pin.
proc via_metal {via x y {on_rule 0}} {
  set rects {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      lappend rects [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
        [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] $on_rule]
    }
  }
  return $rects
}

set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
proc wire_metal {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set rects {}
  $::paths begin $wire
  while {[$::paths getNextPath $::path]} {
    set on_rule [expr {[$::path cget -rule] ne "NULL"}]
    while {[$::paths getNextShape $::path_shape]} {
      set shape [$::path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend rects {*}[via_metal $via {*}[$shape getViaXY] $on_rule]
      } else {
        lappend rects [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $on_rule]
      }
    }
  }
  return $rects
}

proc special_metal {net} {
  set rects {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend rects {*}[via_metal $via {*}[$box getViaXY]]
      } elseif {[[$box getTechLayer] getType] eq "ROUTING"} {
        lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
      }
    }
  }
  return $rects
}

# NETS WITH A RULE AND THEIR WIRES
set ruled {}
set rules_file [open $out/rules.txt w]
set shapes_file [open $out/shapes.txt w]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  set name [$net getName]
  set rects [wire_metal $net]
  if {![llength $rects]} {
    error "ndr report: $name has rule [$rule getName] and no wire"
  }
  dict set ruled $name [list $net [$rule getName] $rects]
  set on_rule [llength [lsearch -all -index 5 $rects 1]]
  puts $rules_file "$name [$rule getName] [$net getSigType] $on_rule [llength $rects]"
  foreach rect [lsort -unique [lmap rect $rects {lrange $rect 0 4}]] {
    puts $shapes_file "$name $rect"
  }
}
close $rules_file
close $shapes_file
if {![dict size $ruled]} {
  error "ndr report: no net has a non-default rule in $::env(NDR_DB)"
}
puts "ndr report: [dict size $ruled] nets with a non-default rule"

# NEIGHBOURS
# The ruled nets' rectangles go into bins of bin_size on their layer. Every wire of every net,
# the supply nets' included, is then held against the ruled rectangles within reach of it, and the
# edge-to-edge distance (corner to corner where the two do not face each other) is kept when it
# is the net's smallest on that layer. Neighbours farther than reach are not looked for.
set bin_size [expr {2 * $dbu}]
set reach [expr {round(0.2 * $dbu)}]
set bins {}
set index 0
dict for {name item} $ruled {
  foreach rect [lindex $item 2] {
    lassign $rect layer x0 y0 x1 y1 on_rule
    for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
      for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
        dict lappend bins $layer,$bx,$by [list $index $name $x0 $y0 $x1 $y1 $on_rule]
      }
    }
    incr index
  }
}

# Double the layer's minimum spacing, in DBU
set limits {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set limits [$layer getName] [expr {2 * [$layer getSpacing]}]
  }
}

set nearest {}
set near {}
set near_on_rule {}
proc hold_against {neighbour rects} {
  foreach rect $rects {
    lassign $rect layer x0 y0 x1 y1
    set limit [dict get $::limits $layer]
    set seen {}
    for {set bx [expr {($x0 - $::reach) / $::bin_size}]} {$bx <= ($x1 + $::reach) / $::bin_size} {incr bx} {
      for {set by [expr {($y0 - $::reach) / $::bin_size}]} {$by <= ($y1 + $::reach) / $::bin_size} {incr by} {
        if {![dict exists $::bins $layer,$bx,$by]} continue
        foreach entry [dict get $::bins $layer,$bx,$by] {
          lassign $entry index name a0 b0 a1 b1 on_rule
          if {$name eq $neighbour || [dict exists $seen $index]} continue
          dict set seen $index 1
          set dx [expr {max(0, $a0 - $x1, $x0 - $a1)}]
          set dy [expr {max(0, $b0 - $y1, $y0 - $b1)}]
          set distance [expr {sqrt($dx * $dx + $dy * $dy)}]
          if {$distance > $::reach} continue
          set key $name,$layer
          if {![dict exists $::nearest $key] || $distance < [lindex [dict get $::nearest $key] 0]} {
            dict set ::nearest $key [list $distance $neighbour [expr {max($a0, $x0)}] [expr {max($b0, $y0)}]]
          }
          if {$distance < $limit} {
            dict set ::near $key $index,$rect 1
            if {$on_rule} {
              dict set ::near_on_rule $key $index,$rect 1
            }
          }
        }
      }
    }
  }
}

set count 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    hold_against [$net getName] [special_metal $net]
  }
  hold_against [$net getName] [wire_metal $net]
  incr count
}
puts "ndr report: wires of $count nets held against the ruled wires"

# TABLE
# One line a net and layer: the smallest spacing and twice the layer's minimum in um, the pairs of
# rectangles closer than that, all and on wiring under the rule, and the nearest neighbour and
# where it is.
set table [open $out/spacing.txt w]
dict for {name item} $ruled {
  set layers [lsort -unique [lmap rect [lindex $item 2] {lindex $rect 0}]]
  foreach layer $layers {
    set key $name,$layer
    set pairs [expr {[dict exists $near $key] ? [dict size [dict get $near $key]] : 0}]
    set pairs_on_rule [expr {[dict exists $near_on_rule $key] ? [dict size [dict get $near_on_rule $key]] : 0}]
    if {[dict exists $nearest $key]} {
      lassign [dict get $nearest $key] distance neighbour x y
      set line [format "%s %s %s %.4f %.3f %d %d %s %.3f %.3f" $name [lindex $item 1] $layer \
        [expr {$distance / $dbu}] [expr {[dict get $limits $layer] / double($dbu)}] $pairs $pairs_on_rule $neighbour \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    } else {
      set line [format "%s %s %s >%.4f %.3f 0 0 - - -" $name [lindex $item 1] $layer \
        [expr {$reach / double($dbu)}] [expr {[dict get $limits $layer] / double($dbu)}]]
    }
    puts $table $line
  }
}
close $table
puts "ndr report: spacing written"
