read_db $::env(UNCLOCKED_GOOD)
set block [ord::get_db_block]

# Spare modules near the south-west corner of the core, numbered clear of any in the database. Their
# places need not be legal for the clock report.
source $::env(AXC_ROOT)/flow/spare_module.tcl
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
for {set index 0} {$index < $::env(UNCLOCKED_SPARES)} {incr index} {
  spare_module $block [expr {1000 + $index}] [$core xMin] [expr {[$core yMin] + 2 * $index * $row_height}] R0 PLACED
}

# The clock of the first scan flop by name is cut.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
set name [lindex [lsort $flops] 0]
[[$block findInst $name] findITerm CLK] disconnect
puts "unclocked bad: clock of $name cut"
write_db $::env(UNCLOCKED_BAD)
if {[info exists ::env(UNCLOCKED_DEF)]} {
  write_def $::env(UNCLOCKED_DEF)
}
