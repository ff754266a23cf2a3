# WORST PATHS
# The worst setup paths of the functional mode at one corner on a database with its SPEF, with the
# clock network expanded, so that the launch and capture arrivals stand beside the data path.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(PATH_CORNER)
set suffix [dict get {slow SS fast FF} $corner]
foreach name {PATH_DB PATH_SPEF} {
  if {![file exists $::env($name)]} {
    error "path report: no $::env($name)"
  }
}
source $platform/liberty_suppressions.tcl
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {L SL} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(PATH_DB)
set ::env(PLATFORM_DIR) $platform
source $::env(AXC_ROOT)/flow/rc.tcl
set ::clock_tree_built 1
read_sdc $::env(AXC_ROOT)/constraints/axc_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(PATH_SPEF)
puts "path report: $::env(PATH_DB) $::env(PATH_SPEF) $corner func"
report_checks -path_delay max -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_worst_slack -max -digits 1
