source $::env(AXC_ROOT)/flow/scan_twin.tcl

# SCAN FLOPS

# OpenROAD's scan_replace crashes on this platform, so each plain flop is rebuilt as its scan twin
# under the same name. SE and SI stay open until the chains are stitched after global placement.
# Flops with an asynchronous reset (the reset synchronizers) have no twin and stay out of scan.
set block [ord::get_db_block]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match DFF* [$master getName]]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    incr kept
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  incr swapped
}
puts "scan swap: $swapped flops to scan twins, $kept flops without a twin"
