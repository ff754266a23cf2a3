set platform $::env(FLOW_HOME)/platforms/asap7
set limit [expr {[info exists ::env(GATE_SLEW_LIMIT)] ? $::env(GATE_SLEW_LIMIT) : 60.0}]
set failures {}

# LIBRARIES, DATABASE, PARASITICS, CONSTRAINTS
source $platform/liberty_suppressions.tcl
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {L SL} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(GATE_DB)
set ::env(PLATFORM_DIR) $platform
source $::env(AXC_ROOT)/flow/rc.tcl
read_spef $::env(GATE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(AXC_ROOT)/constraints/axc_func.sdc
set_propagated_clock [all_clocks]
puts "gate clock slew: $::env(GATE_DB), typical corner, func, extracted ($::env(GATE_SPEF))"

# DRIVERS WITHOUT PARASITICS
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "gate clock slew: parasitic annotation report not understood"
}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL"} {
      dict set unannotated [get_full_name $net] 1
    }
  }
}

# GATES
# The specification holds the clock pin of every clock gate to 60 ps at the typical corner, as it
# does the register and SRAM clock pins. Sign-off judges only the latter, so the gates are judged here.
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates [get_cells [$inst getName]]
  }
}
if {[llength $gates] == 0} {
  error "gate clock slew: no clock gate (ICG*) in the design"
}
array set keys {}
set scenes [sta::parse_scenes_or_all keys]
set rows {}
foreach gate $gates {
  set pin [get_pins -quiet [get_full_name $gate]/CLK]
  if {$pin eq ""} {
    error "gate clock slew: [get_full_name $gate] has no CLK pin"
  }
  set net [get_nets -of_objects $pin]
  if {[dict exists $unannotated [get_full_name $net]]} {
    error "gate clock slew: net [get_full_name $net] of [get_full_name $pin] has no parasitics"
  }
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge $scenes max 0 3]
      if {![string is double -strict $slew] || $slew <= 0.0} {
        error "gate clock slew: unreadable slew '$slew' at [get_full_name $pin]"
      }
      set worst [expr {max($worst, $slew)}]
    }
  }
  lappend rows [list [get_full_name $pin] $worst [get_full_name $net]]
}
set rows [lsort -real -decreasing -index 1 $rows]
set over 0
foreach row $rows {
  lassign $row pin slew net
  set verdict ""
  if {$slew > $limit} {
    incr over
    set verdict "  over"
    lappend failures [format "%s %.1f ps (at most %.0f ps)" $pin $slew $limit]
  }
  puts [format "gate clock slew:   %-48s %6.1f ps  net %s%s" $pin $slew $net $verdict]
}
puts [format "gate clock slew: %d clock gates, %d over %.0f ps, worst %.1f ps at %s" \
  [llength $rows] $over $limit [lindex $rows 0 1] [lindex $rows 0 0]]

# VERDICT
foreach failure $failures {
  puts "gate clock slew: FAIL $failure"
}
if {[llength $failures]} {
  puts [format "gate clock slew: FAIL %d of %d clock gates over %.0f ps" [llength $failures] [llength $rows] $limit]
  exit 1
}
puts "gate clock slew: PASS"
