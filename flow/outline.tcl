source $::env(AXC_ROOT)/flow/scan_twin.tcl

# AREA OF THE SCAN NETLIST

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
  }
}

# OUTLINE

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Height in whole row pairs and width in whole sites, so that rails and rows end on the core edge.
set core_area [expr {($cell_area + $scan_area + $macro_area) / $::env(AXC_UTILIZATION)}]
set height [expr {sqrt($core_area / $::env(AXC_ASPECT))}]
set height [expr {ceil($height / (2 * $row_height)) * 2 * $row_height}]
set width [expr {ceil($core_area / $height / $site_width) * $site_width}]
puts [format "Outline: the netlist at %.0f %% gives a core of %.3f x %.3f um" \
  [expr {100.0 * $::env(AXC_UTILIZATION)}] $width $height]

# Since the RTL freeze the core is fixed (AXC_CORE_SIZE), and the netlist's utilization follows.
if {[info exists ::env(AXC_CORE_SIZE)] && $::env(AXC_CORE_SIZE) ne ""} {
  lassign $::env(AXC_CORE_SIZE) width height
  puts [format "Outline: frozen core %.3f x %.3f um" $width $height]
}

set margin $::env(AXC_CORE_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

puts [format "Outline: cells %.1f um2, scan twins +%.1f um2, macros %.1f um2, core %.1f um2" \
  $cell_area $scan_area $macro_area [expr {$width * $height}]]
puts [format "Outline: core %.3f x %.3f um (%.2f:1) at %.1f %% utilization" \
  $width $height [expr {$width / $height}] \
  [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($width * $height)}]]
