set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {L SL} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(UNCLOCKED_BAD)
read_sdc $::env(AXC_ROOT)/flow/axc_flow.sdc
set ::env(AXC_CHECK_SDC) "$::env(AXC_ROOT)/flow/axc_flow.sdc $::env(AXC_ROOT)/constraints/axc_func.sdc $::env(AXC_ROOT)/constraints/axc_shift.sdc"
source $::env(AXC_ROOT)/flow/check_placed.tcl
