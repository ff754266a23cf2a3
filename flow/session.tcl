# TIMING SESSION
# Reads the cells of one corner (slow, fast or typical), the SRAM view, a database, the project's
# wire RC and the functional constraints (or SDC) with propagated clocks. Shared by the trace and report
# scripts that read a built database by hand.
proc axc_session {corner database {sdc ""}} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set suffix [dict get {slow SS fast FF typical TT} $corner]
  if {![file exists $database]} {
    error "no database $database"
  }
  source $platform/liberty_suppressions.tcl
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {L SL} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_*.lib*]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_db $database
  set ::env(PLATFORM_DIR) $platform
  source $::env(AXC_ROOT)/flow/rc.tcl
  set ::clock_tree_built 1
  if {$sdc eq ""} {
    set sdc $::env(AXC_ROOT)/constraints/axc_func.sdc
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
