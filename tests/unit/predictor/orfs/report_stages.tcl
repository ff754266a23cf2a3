source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB) $::env(STAGE_SDC)
if { [env_var_equals STAGE_PARASITICS placement] } {
  estimate_parasitics -placement
}

proc flops { pattern } {
  return [get_cells -hierarchical $pattern]
}

proc worst { title from to } {
  set arguments {}
  if { $from != "" } {
    lappend arguments -from [flops $from]
  }
  if { $to != "" } {
    lappend arguments -to [flops $to]
  }
  set path [lindex [find_timing_paths -path_delay max {*}$arguments] 0]
  puts [format "%-34s slack %7.1f ps" $title [get_property $path slack]]
  return $arguments
}

# STAGE SUMMARY
set stages {
  "stage A (errors to A register)"     *previous*   *stage_a*
  "stage A (all inputs)"               ""           *stage_a*
  "stage B (A register onward)"        *stage_a*    ""
  "tap sum, first cycle"               ""           *tap_stage*
  "tap sum, second cycle"              *tap_stage*  ""
  "matrix selects"                     ""           *select*
}
foreach {title from to} $stages {
  worst $title $from $to
}
report_wns
report_tns

foreach {title from to} $stages {
  if { [string match "stage*" $title] } {
    puts "\n=== $title"
    report_checks -path_delay max -fields {fanout cap slew} -digits 1 \
      {*}[worst $title $from $to]
  }
}

puts "\n=== cells"
# Ties, taps and end caps are left out: the ties only hold the scan pins of
# this run low.
set counts [dict create]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^(TIELO|TIEHI|TAPCELL)} $master] } {
    continue
  }
  if { ![regexp {^([A-Z]+[0-9]*)[a-z].*_ASAP7_75t_(\w+)$} $master -> kind vt] } {
    set kind $master
    set vt other
  }
  dict incr counts "vt $vt"
  dict incr counts "kind $kind"
  incr total
}
puts "instances $total"
foreach key [lsort [dict keys $counts]] {
  puts [format "%-12s %6d %5.1f%%" $key [dict get $counts $key] \
    [expr 100.0 * [dict get $counts $key] / $total]]
}
