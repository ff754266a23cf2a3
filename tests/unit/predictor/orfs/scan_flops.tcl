# Put scan flops in place of the plain ones, with the scan inputs tied low,
# so that stage timing includes the scan mux.
set db [ord::get_db]
set block [ord::get_db_block]
set zero [odb::dbNet_create $block scan_tie_low]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_tie_cell]
[$tie findITerm L] connect $zero

set swapped 0
foreach inst [$block getInsts] {
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt] } {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $zero
  [$scan findITerm SI] connect $zero
  incr swapped
}
puts "scan flops: $swapped swapped"
