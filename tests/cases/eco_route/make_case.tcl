read_db $::env(ECO_CASE_IN)
set block [ord::get_db_block]
set index $::env(ECO_CASE_SPARE)
set nand [$block findInst spare_${index}_nand2]
set tie [$block findNet spare_${index}_tie_low]
if {$nand eq "NULL" || $tie eq "NULL"} {
  error "eco case: no spare module $index"
}
lassign [$nand getLocation] x y

# NEAREST PLAIN NETS
# Signal nets of two to four cell pins without a rule, a port or a spare cell, by the distance of
# their pins' box from the spare NAND.
set candidates {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} continue
  if {[llength [$net getBTerms]] || [string match spare_* [$net getName]]} continue
  set pins [llength [$net getITerms]]
  if {$pins < 2 || $pins > 4} continue
  set spare 0
  foreach iterm [$net getITerms] {
    if {[string match spare_* [[$iterm getInst] getName]]} { set spare 1 }
  }
  if {$spare} continue
  set box [$net getTermBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
  lappend candidates [list $distance [$net getName]]
}
set nearest [lrange [lsort -integer -index 0 $candidates] 0 3]
if {[llength $nearest] < 4} {
  error "eco case: fewer than four plain nets near spare module $index"
}
set changed {}
foreach item $nearest {
  lappend changed [lindex $item 1]
}

# ECO
# The NAND's input A leaves the tie net for the fourth net. Spares and their tie nets are
# dont_touch, which odb enforces on every edit, so it is cleared for the edit and set again.
set target [$block findNet [lindex $changed 3]]
set pin [$nand findITerm A]
$nand setDoNotTouch 0
$tie setDoNotTouch 0
$pin disconnect
$pin connect $target
$nand setDoNotTouch 1
$tie setDoNotTouch 1
lappend changed [$tie getName]

foreach name $changed {
  set net [$block findNet $name]
  if {$::env(ECO_CASE_DESTROY) eq "1" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco case: $name, [llength [$net getITerms]] pins"
}
set handle [open $::env(ECO_CASE_NETS) w]
puts $handle [join $changed \n]
close $handle
write_db $::env(ECO_CASE_OUT)
puts "eco case: spare_${index}_nand2/A moved from [$tie getName] to [$target getName]"
