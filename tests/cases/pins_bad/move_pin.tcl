# A copy of the database with smp_data[5] one M4 track (48 nm) north of its planned place.
read_db $::env(MOVE_PIN_DB)
set block [ord::get_db_block]
set bpin [lindex [[$block findBTerm {smp_data[5]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set step [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
set corners [list [$box xMin] [expr {[$box yMin] + $step}] [$box xMax] [expr {[$box yMax] + $step}]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer {*}$corners
write_db $::env(MOVE_PIN_OUT)
