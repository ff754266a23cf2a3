if {[info commands suppress_message] eq ""} {
  proc suppress_message {args} {}
}
set views $::env(CHECK_VIEWS)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
set label "views check: $mode $corner"

# LIBRARIES
source $platform/liberty_suppressions.tcl
set suffix [dict get {slow SS fast FF} $corner]
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {L SL} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# NETLIST, PARASITICS, CONSTRAINTS
read_verilog $views/axc.v
link_design axc
read_spef $views/axc_$corner.spef
read_sdc $views/axc_${mode}_$corner.sdc

# Every driver with a load must be annotated from the SPEF. The tree's dummy loads (clkload*)
# drive no net, so the SPEF has nothing for them.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "$label: parasitic annotation report not understood"
}
set loaded 0
set dangling 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "$label: unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
    if {[incr loaded] <= 5} {
      puts "$label: $name drives a net without parasitics"
    }
  } else {
    incr dangling
  }
}
puts "$label: $unannotated unannotated drivers ($dangling without a load), $partial partially annotated"

# WORST SLACK
set clocks [lmap clock [all_clocks] {get_name $clock}]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "%s: clocks %s, worst setup slack %.1f ps, worst hold slack %.1f ps" $label $clocks \
  [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]

# BLOCK TIMING MODEL
# The model is read after the netlist is linked, so that its cell does not stand in for the design.
read_liberty $views/axc_$corner.lib
set model [lindex [get_lib_cells axc_$corner/axc] 0]
if {$model eq ""} {
  error "$label: axc_$corner.lib has no cell axc"
}
set model_pins {}
foreach pin [get_lib_pins axc_$corner/axc/*] {
  set name [get_name $pin]
  if {[$pin is_bus]} {
    set members [$pin member_iterator]
    while {[$members has_next]} {
      lappend model_pins [get_name [$members next]]
    }
    $members finish
  } else {
    lappend model_pins $name
  }
}
# The model writes the supplies as plain input pins.
set model_pins [lsort -unique $model_pins]
if {$model_pins ne [lsort [concat $ports VDD VSS]]} {
  error "$label: the pins of axc_$corner.lib differ from the netlist's ports and VDD, VSS"
}
puts "$label: timing model axc_$corner with [llength $model_pins] pins, the netlist's ports and VDD, VSS"

if {$loaded > 0 || $partial > 0} {
  error "$label: the SPEF leaves drivers with loads unannotated"
}
set list [open $::env(CHECK_PORTS) w]
puts $list [join $ports "\n"]
close $list
puts "$label: PASS"
