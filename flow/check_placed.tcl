set failures {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIMING SETUP

if {![check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints \
      -loops -generated_clocks]} {
  lappend failures "check_setup reports unconstrained timing"
}

# A spare flop is clocked from its own module's tie until an ECO uses it, so check_setup lists it as
# unclocked. Exactly those pins are taken out of the list, and any other unclocked register fails.
source $::env(AXC_ROOT)/flow/spare_module.tcl
close [file tempfile unclocked_file]
check_setup -verbose -no_clock > $unclocked_file
set channel [open $unclocked_file]
set lines [split [string trim [read $channel]] "\n"]
close $channel
file delete $unclocked_file
set listed 0
if {[llength $lines]} {
  if {![regexp {^Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.$} [lindex $lines 0] -> listed]} {
    lappend failures "check_setup -no_clock: [lindex $lines 0]"
  }
  set lines [lrange $lines 1 end]
}
if {[llength $lines] != $listed} {
  lappend failures "check_setup -no_clock gives $listed unclocked pins but lists [llength $lines]"
}
set spare_flops 0
foreach line $lines {
  set pin [string trim $line]
  if {[regexp {^(.*)/CLK$} $pin -> name] && [spare_tied_clock $block $name]} {
    incr spare_flops
  } else {
    lappend failures "unclocked register pin $pin"
  }
}
puts "placement check: $spare_flops spare flops clocked from their own tie"

# SDC PATTERNS

# Every object query in the constraint files must match something in the placed netlist.
foreach file $::env(AXC_CHECK_SDC) {
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach {query command pattern} [regexp -all -inline {\[(get_ports|get_clocks|get_pins|get_cells|get_nets|get_lib_cells)\s+((?:[^\[\]]|\[[^\[\]]*\])+)\]} $text] {
    if {[string index $pattern 0] eq "\$"} {
      continue
    }
    foreach name [lindex $pattern 0] {
      if {[llength [$command -quiet $name]] == 0} {
        lappend failures "[file tail $file]: $command $name matches nothing"
      }
    }
  }
}

# MACROS

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps $other"
    }
  }
  lappend boxes $name $box
}

# SUPPLIES

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message] || !$message} {
    lappend failures "check_power_grid -net $net fails"
  }
}
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies supply pins are not on a supply net"
}

foreach failure $failures {
  puts "placement check: $failure"
}
if {[llength $failures]} {
  error "placement checks: [llength $failures] failures"
}
puts "placement checks: clean"
