# MACRO ROW

# Bank pair j holds macros 2j (west) and 2j+1 (east). Macros are taken in the natural order of their
# names, with a west SRAM ranked ahead of the east one of its pair.
proc natural_key {name} {
  set name [string map {west_ 0west_ east_ 1east_} $name]
  set key ""
  foreach {token digits} [regexp -all -inline {\D+|(\d+)} $name] {
    if {$digits eq ""} {
      append key $token
    } else {
      append key [format %08d [scan $digits %d]]
    }
  }
  return $key
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend macros [list [natural_key [$inst getName]] [$inst getName]]
  }
}
set macros [lsort -index 0 $macros]
if {[llength $macros] != 16} {
  error "macro row: found [llength $macros] fakeram_256x64 instances, expected 16"
}

set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]
set master [[ord::get_db] findMaster fakeram_256x64]
set macro_width [expr {double([$master getWidth]) / $dbu}]

# Pin edges face across the channel, so the west macro of a pair is mirrored.
set x [expr {$core_x + $::env(AXC_ROW_START)}]
foreach {west east} $macros {
  set west [lindex $west 1]
  set east [lindex $east 1]
  place_macro -macro_name $west -location [list $x $core_y] -orientation MY
  set x [expr {$x + $macro_width + $::env(AXC_CHANNEL)}]
  place_macro -macro_name $east -location [list $x $core_y] -orientation R0
  set x [expr {$x + $macro_width}]
  puts "macro row: [format %.3f [expr {$x - 2 * $macro_width - $::env(AXC_CHANNEL)}]] $west MY, $east R0"
}
if {$x > $core_east - 10} {
  error "macro row: ends at $x um, beyond the core's east zone (core ends at $core_east um)"
}
