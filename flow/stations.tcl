# STATIONS BY PAIR

# The request and return stations of each bank pair are found by name, the pair's macros by master.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stations {}
set macros {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^bank\[(\d+)\]\.pair\.(.*)$} $name -> pair rest]} continue
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend macros $pair $inst
  } elseif {[$master isSequential] && [regexp {^(request|return)_out_} $rest]} {
    dict lappend stations $pair [list $rest $inst]
  }
}
if {![dict size $stations]} {
  error "stations: no request or return station flops found"
}

# STATIONS IN THEIR CHANNELS

# Each pair's station flops are packed into the rows of its channel, from the top down in the order of
# their names (request flops first), and held fixed through global placement, so that the placer
# builds the rest around them. flow/global_place_post.tcl frees them again. Fences (exclusive regions)
# were tried first: the global placer then left 15,000 cells over the macros.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set halo [expr {round([lindex $::env(AXC_MACRO_HALO) 0] * $dbu)}]
set core_y [[$block getCoreArea] yMin]
set orient_of {}
foreach row [$block getRows] {
  dict set orient_of [lindex [$row getOrigin] 1] [$row getOrient]
}
foreach pair [lsort -integer [dict keys $stations]] {
  if {![dict exists $macros $pair] || [llength [dict get $macros $pair]] != 2} {
    error "stations: pair $pair has no two macros"
  }
  set edges {}
  foreach macro [dict get $macros $pair] {
    set box [$macro getBBox]
    lappend edges [list [$box xMin] [$box xMax] [$box yMax]]
  }
  lassign [lsort -integer -index 0 $edges] west east
  set x0 [expr {int(ceil(double([lindex $west 1] + $halo) / $site_width)) * $site_width}]
  set x1 [expr {[lindex $east 0] - $halo}]
  set top [expr {min([lindex $west 2], [lindex $east 2])}]
  set y [expr {$core_y + int(($top - $core_y) / $row_height - 1) * $row_height}]
  set x $x0
  foreach item [lsort -dictionary -index 0 [dict get $stations $pair]] {
    set inst [lindex $item 1]
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $x1} {
      set x $x0
      set y [expr {$y - $row_height}]
    }
    if {$y < $core_y} {
      error "stations: the channel of pair $pair has no room for its station flops"
    }
    $inst setLocation $x $y
    if {![dict exists $orient_of $y]} {
      error "stations: no row at y [expr {double($y) / $dbu}] um in the channel of pair $pair"
    }
    $inst setOrient [dict get $orient_of $y]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width}]
  }
  puts [format "stations: pair %d, %d flops in x %.3f to %.3f um, y %.3f to %.3f um" $pair \
    [llength [dict get $stations $pair]] [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] \
    [expr {double($y) / $dbu}] [expr {double($top) / $dbu}]]
}

source $::env(AXC_ROOT)/flow/spares.tcl
