# Each corner is written in a session of its own, because with several corners loaded the fast
# timing model gets the slow clock-to-output.
set root $::env(AXC_ROOT)
set results $::env(VIEWS_RESULTS)
set out $::env(VIEWS_OUT)
set corner $::env(VIEWS_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set suffix [dict get {slow SS fast FF} $corner]
foreach name {6_final.odb 6_final.gds} {
  if {![file exists $results/$name]} {
    error "views: no $results/$name"
  }
}
file mkdir $out

# LIBRARIES
source $platform/liberty_suppressions.tcl
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {L SL} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# DATABASE
read_db $results/6_final.odb
set ::env(PLATFORM_DIR) $platform
source $root/flow/rc.tcl
set ::clock_tree_built 1

# NETLIST AND SPEF
# The extraction rules have one process corner, so both SPEF files hold the same parasitics and
# the corners differ by their Liberty.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/axc_$corner.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/axc_$corner.spef

# TIMING MODEL
# The model is written from the functional constraints without the ports' driving cells, which
# would otherwise count the clock port's driver into every arc.
set source [open $root/constraints/axc_func.sdc]
set text [read $source]
close $source
set model_sdc [open $out/axc_model_$corner.sdc w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $model_sdc $line
  }
}
close $model_sdc
read_sdc $out/axc_model_$corner.sdc
write_timing_model -library_name axc_$corner $out/axc_$corner.lib

# MODE CONSTRAINTS
# The project's SDC takes its port budgets from the mean clock arrival, through a procedure of the
# sign-off install. Each mode is read in an OpenSTA session of its own on the netlist and SPEF
# above and written out with the reference pins resolved, so that the files stand alone.
file mkdir $out/log
foreach mode {func shift} {
  set log $out/log/axc_${mode}_$corner.log
  file delete -force $out/axc_${mode}_$corner.sdc
  if {[catch {
    exec env VIEWS_NETLIST=$out/axc_$corner.v VIEWS_SPEF=$out/axc_$corner.spef VIEWS_SUFFIX=$suffix \
      VIEWS_SDC=$root/constraints/axc_$mode.sdc VIEWS_WRITE=$out/axc_${mode}_$corner.sdc PLATFORM_DIR=$platform \
      sta -no_splash -exit $root/flow/views_sdc.tcl >& $log
  } message] || ![file exists $out/axc_${mode}_$corner.sdc]} {
    error "views: $mode constraints at the $corner corner not written, see $log ($message)"
  }
}

# LAYOUT
# The netlist does not depend on the corner, so the slow session keeps its copy under the plain
# name and the fast one compares its own with it.
if {$corner eq "slow"} {
  file rename -force $out/axc_slow.v $out/axc.v
  write_abstract_lef -bloat_occupied_layers $out/axc.lef
  file copy -force $results/6_final.gds $out/axc.gds
} else {
  if {[catch {exec cmp -s $out/axc.v $out/axc_$corner.v}]} {
    error "views: the netlist of the $corner session differs from axc.v, or the slow session has not run"
  }
  file delete $out/axc_$corner.v
}
