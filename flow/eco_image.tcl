# Rectangles for the picture of the release 1.5 ECO (flow/eco_image.py): every placed cell in the
# window, the used spare cells, and the wires of the listed nets, in um, one a line.
read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
lassign $::env(IMAGE_WINDOW) x0 y0 x1 y1
set used {}
foreach line [split [string trim [exec grep -v {^#} $::env(IMAGE_SPARES)]] \n] {
  lappend used [lindex $line 0]
}
set out [open $::env(IMAGE_RECTS) w]
proc put {handle kind box} {
  puts $handle [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
    [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] / $dbu < $x0 || [$box xMin] / $dbu > $x1 || [$box yMax] / $dbu < $y0 || [$box yMin] / $dbu > $y1} continue
  if {[lsearch -exact $used [$inst getName]] >= 0} {
    put $out used $box
  } elseif {[string match FILLER* [[$inst getMaster] getName]] || [string match TAPCELL* [[$inst getMaster] getName]]} {
    continue
  } else {
    put $out cell $box
  }
}
foreach name [split [string trim [exec cat $::env(IMAGE_NETS)]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "eco image: net $name has no wire"
  }
  set kind [expr {[string match swap_hold_* $name] ? "new" : "changed"}]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} continue
      puts $out "$kind-[[$shape getTechLayer] getName] [format "%.3f %.3f %.3f %.3f" [expr {[$shape xMin] / $dbu}] \
        [expr {[$shape yMin] / $dbu}] [expr {[$shape xMax] / $dbu}] [expr {[$shape yMax] / $dbu}]]"
    }
  }
}
close $out
