# STATIONS AGAINST THEIR CHANNELS
#
# Environment: STATION_DB (a placed database). For each bank pair, the flops of its request and return
# stations that stand between its macros in x, and their median position. It fails on a pair without
# two macros or without stations.
read_db $::env(STATION_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set stations {}
set macros {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^bank\[(\d+)\]\.pair\.(.*)$} $name -> pair rest]} continue
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros $pair $inst
  } elseif {[[$inst getMaster] isSequential] && [regexp {^(request|return)_out_} $rest -> kind]} {
    dict lappend stations $pair [list $kind $inst]
  }
}
if {![dict size $stations]} {
  puts "station report: FAIL no station flops"
  exit 1
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set failed 0
puts "station report: $::env(STATION_DB)"
puts "station report: pair  channel x (um)       request in channel  return in channel  median x, y request; return (um)"
foreach pair [lsort -integer [dict keys $stations]] {
  if {![dict exists $macros $pair] || [llength [dict get $macros $pair]] != 2} {
    puts "station report: FAIL pair $pair has no two macros"
    incr failed
    continue
  }
  set edges {}
  foreach macro [dict get $macros $pair] {
    lappend edges [list [[$macro getBBox] xMin] [[$macro getBBox] xMax]]
  }
  lassign [lsort -integer -index 0 $edges] west east
  set x0 [lindex $west 1]
  set x1 [lindex $east 0]
  set inside {request 0 return 0}
  set total {request 0 return 0}
  set xs {request {} return {}}
  set ys {request {} return {}}
  foreach item [dict get $stations $pair] {
    lassign $item kind inst
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    dict incr total $kind
    dict lappend xs $kind [expr {double($x) / $dbu}]
    dict lappend ys $kind [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    if {$x >= $x0 && $x <= $x1} {
      dict incr inside $kind
    }
  }
  puts [format "station report: %4d  %7.1f to %7.1f   %3d of %3d          %3d of %3d         %5.1f, %4.1f; %5.1f, %4.1f" $pair \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] \
    [dict get $inside request] [dict get $total request] [dict get $inside return] [dict get $total return] \
    [median [dict get $xs request]] [median [dict get $ys request]] \
    [median [dict get $xs return]] [median [dict get $ys return]]]
}
if {$failed} {
  exit 1
}
