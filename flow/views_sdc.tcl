if {[info commands suppress_message] eq ""} {
  proc suppress_message {args} {}
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {L SL} {
    read_liberty [glob $library_dir/asap7sc7p5t_${group}_${vt}VT_$::env(VIEWS_SUFFIX)_nldm_*.lib*]
  }
}
read_liberty $library_dir/fakeram_256x64.lib

read_verilog $::env(VIEWS_NETLIST)
link_design axc
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_sdc -digits 4 $::env(VIEWS_WRITE)
