# A copy of the database with one filler a site east of its place.
read_db $::env(MOVE_CELL_DB)
set block [ord::get_db_block]

set fillers {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lappend fillers [$inst getName]
  }
}
if {![llength $fillers]} {
  error "move cell: no filler in $::env(MOVE_CELL_DB)"
}
set inst [$block findInst [lindex [lsort -ascii $fillers] 0]]
set master [[$inst getMaster] getName]
set step [[[$inst getMaster] getSite] getWidth]

lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $step}] $y
puts "move cell: [$inst getName] $master $x $y [$inst getOrient] -> [$inst getLocation]"
write_db $::env(MOVE_CELL_OUT)
