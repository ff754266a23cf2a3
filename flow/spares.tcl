source $::env(AXC_ROOT)/flow/spare_module.tcl

# OPEN AREAS

# Rows of equal extent form one area: the band above the macros, the zones west and east of the macro
# row and the eight pair channels.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set areas {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend areas [list [$box xMin] [$box xMax]] [list [$box yMin] [$row getOrient]]
}

# FIXED CELLS AND BLOCKAGES BY ROW

set taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
      dict lappend taken [$row_box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}

# GRID BY AREA

# Each area gets the smallest grid of nx by ny cells whose half diagonal is within the grid reach, and
# a module goes to the legal spot nearest each cell centre.
set reach [expr {$::spare_grid_reach * $dbu}]
set width [spare_width]
set index 0
foreach extent [lsort -integer -index 0 [dict keys $areas]] {
  lassign $extent x0 x1
  set rows [lsort -integer -index 0 [dict get $areas $extent]]
  set y0 [lindex $rows 0 0]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set y1 [expr {[lindex $rows end 0] + $row_height}]
  set area_width [expr {double($x1 - $x0)}]
  set area_height [expr {double($y1 - $y0)}]
  set best ""
  set first [expr {int(floor($area_height / (2 * $reach))) + 1}]
  for {set ny $first} {$ny < $first + 8} {incr ny} {
    set half [expr {sqrt($reach ** 2 - ($area_height / (2 * $ny)) ** 2)}]
    set nx [expr {max(1, int(ceil($area_width / (2 * $half))))}]
    if {$best eq "" || $nx * $ny < [lindex $best 0] * [lindex $best 1]} {
      set best [list $nx $ny]
    }
  }
  lassign $best nx ny
  for {set j 0} {$j < $ny} {incr j} {
    for {set i 0} {$i < $nx} {incr i} {
      set target_x [expr {$x0 + ($i + 0.5) * $area_width / $nx}]
      set target_y [expr {$y0 + ($j + 0.5) * $area_height / $ny}]
      set candidates {}
      foreach row $rows {
        lappend candidates [list [expr {abs([lindex $row 0] + $row_height / 2 - $target_y)}] {*}$row]
      }
      set spot ""
      foreach candidate [lrange [lsort -real -index 0 $candidates] 0 19] {
        lassign $candidate -> y orient
        set start [expr {$x0 + round(($target_x - $width / 2 - $x0) / $site_width) * $site_width}]
        for {set step 0} {$step < 200 && $spot eq ""} {incr step} {
          set x [expr {$start + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site_width}]
          if {$x < $x0 || $x + $width > $x1} continue
          set clear 1
          foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
            if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
              set clear 0
              break
            }
          }
          if {$clear} {
            set spot [list $x $y $orient]
          }
        }
        if {$spot ne ""} break
      }
      if {$spot eq ""} {
        error "spares: no room near [expr {$target_x / $dbu}] [expr {$target_y / $dbu}] um"
      }
      lassign $spot x y orient
      spare_module $block $index $x $y $orient LOCKED
      dict lappend taken $y [list $x [expr {$x + $width}]]
      incr index
    }
  }
  puts [format "spares: %d by %d modules in x %.3f to %.3f um, y %.3f to %.3f um" $nx $ny \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
}
puts [format "spares: %d modules of %.3f um2" $index [expr {double($width) * $row_height / $dbu / $dbu}]]
