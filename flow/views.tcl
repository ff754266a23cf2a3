# Hand-off views of the final database. Each Liberty corner is written in a session of its own,
# because with several corners loaded the fast view gets the slow clock-to-output.
set results $::env(VIEWS_RESULTS)
set out $::env(VIEWS_OUT)
set corner $::env(VIEWS_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

# LIBRARIES
source $platform/liberty_suppressions.tcl
set suffix [dict get {slow SS fast FF} $corner]
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {L SL} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# DATABASE AND CONSTRAINTS
read_db $results/6_final.odb
set ::env(PLATFORM_DIR) $platform
source $::env(AXC_ROOT)/flow/rc.tcl
set ::clock_tree_built 1

# The timing model is written without the ports' driving cells, which would otherwise count the
# clock port's driver into every arc.
set source [open $::env(AXC_ROOT)/constraints/axc_func.sdc]
set text [read $source]
close $source
set copy [open $out/views_$corner.sdc w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $copy $line
  }
}
close $copy
read_sdc $out/views_$corner.sdc

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name axc_$corner $out/axc_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/axc.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/axc.v
  write_spef $out/axc_slow.spef
  file copy -force $::env(AXC_ROOT)/constraints/axc_func.sdc $out/axc_func.sdc
  file copy -force $::env(AXC_ROOT)/constraints/axc_shift.sdc $out/axc_shift.sdc
  file copy -force $results/6_final.gds $out/axc.gds
}
