# SOLVER MULTIPLY STAGE

# The operand registers, the multiply registers and every cell that the first reach and that reaches
# the second (the multiplier, with the reset gating of its outputs). Taken from the netlist, since
# flat synthesis keeps only the register names.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set operands {}
set products {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^solver\.operand_(digit|ratio)\[} $name]} {
    lappend operands $inst
  } elseif {[regexp {^solver\.multiply_(sum|carry)\[} $name]} {
    lappend products $inst
  }
}
if {![llength $operands] || ![llength $products]} {
  error "solver region: no operand or multiply registers found"
}

proc solver_cone {registers direction} {
  set cells {}
  set nets {}
  set queue {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if {$direction eq "forward" ? [$iterm isOutputSignal] : [[$iterm getMTerm] getName] eq "D"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL" || [dict exists $nets $net]} continue
    dict set nets $net 1
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [dict exists $cells $inst]} continue
      dict set cells $inst 1
      foreach next [$inst getITerms] {
        if {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]} {
          lappend queue [$next getNet]
        }
      }
    }
  }
  return $cells
}

set reached [solver_cone $operands forward]
set feeding [solver_cone $products backward]
set members [concat $operands $products]
dict for {inst _} $reached {
  if {[dict exists $feeding $inst]} {
    lappend members $inst
  }
}
set member_area 0.0
foreach inst $members {
  set master [$inst getMaster]
  set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# BOX IN ONE TAP REGION

# The box must lie inside the x window of one tap of flow/clock_trunk.tcl, which assigns a register
# to the tap whose window holds its centre, and off the macros and their halo.
lassign $::env(AXC_SOLVER_REGION) x0 y0 x1 y1
set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
lassign $box box_x0 box_y0 box_x1 box_y1
set core [$block getCoreArea]
set pitch [expr {([$core xMax] - [$core xMin]) / double($::env(AXC_CLOCK_TAPS))}]
set tap [expr {int(($box_x0 - [$core xMin]) / $pitch)}]
if {$box_x1 <= $box_x0 || $box_y1 <= $box_y0} {
  error "solver region: box $::env(AXC_SOLVER_REGION) is empty"
}
if {$box_x0 < [$core xMin] || $box_x1 > [$core xMax] || $box_y0 < [$core yMin] || $box_y1 > [$core yMax]} {
  error "solver region: box $::env(AXC_SOLVER_REGION) leaves the core"
}
if {$box_x1 > [$core xMin] + ($tap + 1) * $pitch} {
  error "solver region: box $::env(AXC_SOLVER_REGION) spans more than the window of tap $tap"
}
set halo [expr {round($::env(AXC_MACRO_HALO) * $dbu)}]
set fixed_area 0.0
foreach inst [$block getInsts] {
  set inst_box [$inst getBBox]
  set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  set overlap_x [expr {min($box_x1, [$inst_box xMax] + $grow) - max($box_x0, [$inst_box xMin] - $grow)}]
  set overlap_y [expr {min($box_y1, [$inst_box yMax] + $grow) - max($box_y0, [$inst_box yMin] - $grow)}]
  if {$overlap_x <= 0 || $overlap_y <= 0} continue
  if {[[$inst getMaster] isBlock]} {
    error "solver region: box $::env(AXC_SOLVER_REGION) overlaps [$inst getName] or its halo"
  }
  if {[$inst isFixed]} {
    set fixed_area [expr {$fixed_area + double($overlap_x) * $overlap_y / $dbu / $dbu}]
  }
}

# The members must fit at the placement density, with the fixed cells inside (taps, spare modules).
set free_area [expr {double($box_x1 - $box_x0) * ($box_y1 - $box_y0) / $dbu / $dbu - $fixed_area}]
set density [expr {$member_area / $free_area}]
if {$density > $::env(PLACE_DENSITY)} {
  error [format "solver region: %.1f um2 of cells in %.1f um2 is over the density of %s" \
    $member_area $free_area $::env(PLACE_DENSITY)]
}

# FENCE FOR GLOBAL PLACEMENT

# The global placer keeps the members inside the box and every other cell out of it.
# flow/global_place_post.tcl removes the fence again, because the buffers of repair, the tree and hold
# join no group and would otherwise be legalized outside the box, away from the nets they serve.
set region [odb::dbRegion_create $block solver_multiply]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $box_x0 $box_y0 $box_x1 $box_y1
set group [odb::dbGroup_create $region solver_multiply]
foreach inst $members {
  $group addInst $inst
}
puts [format "solver region: %d registers and %d cells, %.1f um2, in x %.3f to %.3f um, y %.3f to %.3f um\
  (tap %d), density %.2f" [expr {[llength $operands] + [llength $products]}] \
  [expr {[llength $members] - [llength $operands] - [llength $products]}] $member_area \
  $x0 $x1 $y0 $y1 $tap $density]
