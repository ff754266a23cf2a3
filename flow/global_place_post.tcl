# STATIONS FREED

# flow/stations.tcl held the station flops in their channels through global placement. They are
# freed here, so that legalization and repair may move them.
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] isSequential]} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
puts "stations: $freed flops freed"

# SOLVER FENCE LIFTED

# flow/solver_region.tcl fenced the solver's multiply stage for global placement. The cells stay where
# the placer put them, and the fence goes, so that later buffers may stand beside them.
set region [[ord::get_db_block] findRegion solver_multiply]
if {$region ne "NULL"} {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  puts "solver region: fence lifted"
}

source $::env(AXC_ROOT)/flow/scan_stitch.tcl

# Cells added since the grid was built (port, repair and scan buffers) take their supplies here.
global_connect

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
source $::env(AXC_ROOT)/flow/check_placed.tcl
