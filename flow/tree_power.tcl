# CLOCK TREE POWER ESTIMATE
# For comparing trials of the tree step: the cells that drive the clock nets, by master, and
# OpenSTA's power by group at TT on placement estimates with the default activities (the clock
# toggles every cycle, data at OpenSTA's default rate). It is not sign-off's power, whose activity
# comes from the bench; it only ranks trees built on the same placement.
set platform $::env(FLOW_HOME)/platforms/asap7
if {![file exists $::env(POWER_DB)]} {
  error "tree power: no $::env(POWER_DB)"
}
source $platform/liberty_suppressions.tcl
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {L SL} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(POWER_DB)
set ::env(PLATFORM_DIR) $platform
source $::env(AXC_ROOT)/flow/rc.tcl
set ::clock_tree_built 1
read_sdc $::env(AXC_ROOT)/constraints/axc_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "tree power: $::env(POWER_DB)"
set counts {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict incr counts [[[$iterm getInst] getMaster] getName]
    }
  }
}
foreach master [lsort [dict keys $counts]] {
  puts [format "tree power: %-24s %5d" $master [dict get $counts $master]]
}
report_power -digits 3
puts "tree power: DONE"
