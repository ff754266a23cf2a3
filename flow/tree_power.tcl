# CLOCK TREE POWER ESTIMATE
# For comparing trials of the tree step: the cells that drive the clock nets, by master, and
# OpenSTA's power by group at TT on placement estimates with the default activities (the clock
# toggles every cycle, data at OpenSTA's default rate). It is not sign-off's power, whose activity
# comes from the bench; it only ranks trees built on the same placement.
source $::env(AXC_ROOT)/flow/session.tcl
axc_session typical $::env(POWER_DB)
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
