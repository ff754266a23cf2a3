# WORST PATHS
# The worst setup paths of the functional mode at one corner on a database with its SPEF, with the
# clock network expanded, so that the launch and capture arrivals stand beside the data path.
source $::env(AXC_ROOT)/flow/session.tcl
set corner $::env(PATH_CORNER)
if {![file exists $::env(PATH_SPEF)]} {
  error "path report: no $::env(PATH_SPEF)"
}
axc_session $corner $::env(PATH_DB)
read_spef $::env(PATH_SPEF)
puts "path report: $::env(PATH_DB) $::env(PATH_SPEF) $corner func"
report_checks -path_delay max -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_worst_slack -max -digits 1
