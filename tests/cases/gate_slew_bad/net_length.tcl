read_db $::env(GATE_SLEW_DB)
set block [ord::get_db_block]
set net [$block findNet $::env(GATE_SLEW_NET)]
if {$net eq "NULL"} { error "gate_slew_bad: no net $::env(GATE_SLEW_NET)" }
set box [$net getTermBBox]
puts [format "gate_slew_bad: net half-perimeter %.3f um" [expr {([$box dx] + [$box dy]) / double([$block getDbUnitsPerMicron])}]]
