set root [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(AXC_BUS_RUN)]} {
  set results $::env(AXC_BUS_RUN)
} else {
  set results $root/build/flow/results/asap7/axc/base
}
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
set corner [expr {[info exists ::env(AXC_BUS_CORNER)] ? $::env(AXC_BUS_CORNER) : "slow"}]

# LIBRARIES
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
set suffix [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $library_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib*]
  }
}
read_liberty $library_dir/fakeram_256x64.lib

# DATABASE
# AXC_BUS_STAGE=final reads the final database in sign-off's functional mode, with the SPEF named
# by AXC_BUS_SPEF (sign-off's extraction) or else the flow's own. The default is the global-routed
# database with the flow's constraints and estimates.
set final [expr {[info exists ::env(AXC_BUS_STAGE)] && $::env(AXC_BUS_STAGE) eq "final"}]
set stage [expr {$final ? "6_final" : "5_1_grt"}]
read_db $results/$stage.odb
source $root/flow/rc.tcl

# PARASITICS AND CONSTRAINTS
# The SPEF is read ahead of the constraints, which take the port budgets from the mean clock
# arrival. The global router's guides are saved in the database, and the estimator rebuilds its
# routes from them. Placement estimates are used when asked for (AXC_BUS_PARASITICS=placement) or
# when the database has no guides.
if {$final} {
  set spef [expr {[info exists ::env(AXC_BUS_SPEF)] ? $::env(AXC_BUS_SPEF) : "$results/6_final.spef"}]
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $root/constraints/axc_func.sdc
  puts "parasitics: extracted, $spef"
} else {
  read_sdc $results/$stage.sdc
  if {[info exists ::env(AXC_BUS_PARASITICS)] && $::env(AXC_BUS_PARASITICS) eq "placement"} {
    estimate_parasitics -placement
    puts "parasitics: placement estimates"
  } elseif {[catch {estimate_parasitics -global_routing} message]} {
    estimate_parasitics -placement
    puts "parasitics: placement estimates, global routing unavailable ($message)"
  } else {
    puts "parasitics: global routing guides of $results/5_1_grt.odb"
  }
}
puts "corner: $corner"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "x figures are the minimum, median and maximum of the cell centers\n"

# NAMES AND PLACES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set ports [dict create]
foreach port [$block getBTerms] {
  dict set ports [string map {\\ {}} [$port getName]] $port
}

proc members {pattern} {
  lsort -dictionary [lsearch -all -inline -regexp [dict keys $::instances] $pattern]
}

proc port_members {pattern} {
  lsort -dictionary [lsearch -all -inline -regexp [dict keys $::ports] $pattern]
}

proc place_of {name} {
  if {[dict exists $::instances $name]} {
    set box [[dict get $::instances $name] getBBox]
  } else {
    set box [[dict get $::ports $name] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc x_spread {names} {
  set xs [lsort -real [lmap name $names {lindex [place_of $name] 0}]]
  format "%.1f/%.1f/%.1f" [lindex $xs 0] [lindex $xs [expr {[llength $xs] / 2}]] [lindex $xs end]
}

proc timing_objects {names} {
  set cells {}
  set pins {}
  foreach name $names {
    if {[dict exists $::instances $name]} {
      lappend cells $name
    } else {
      lappend pins $name
    }
  }
  set objects {}
  if {[llength $cells]} {
    lappend objects {*}[get_cells $cells]
  }
  if {[llength $pins]} {
    lappend objects {*}[get_ports $pins]
  }
  return $objects
}

# The east pipe's stages are flattened into one index per field (stage times width plus bit).
proc east_stage {stage} {
  set names {}
  foreach name [members {^east_pipe\.}] {
    if {![regexp {^east_pipe\.(valid|frame|soft_value|decision)(?:\[0\])?\[(\d+)\]} $name -> field index]} {
      continue
    }
    set width [dict get {valid 1 frame 1 soft_value 48 decision 16} $field]
    if {$index / $width == $stage} {
      lappend names $name
    }
  }
  return $names
}

# CONE TRACING
proc is_register {master} {
  regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|fakeram)} $master
}

proc is_repeater {master} {
  regexp {^(BUF|INV|HB)} $master
}

# Walks forward from each source through combinational cells to the next registers, ports or
# macros, and keeps the first (shortest) path from the source to each of them. Scan inputs are
# not followed.
proc trace_forward {sources sinks} {
  set wanted [dict create]
  foreach name $sinks {
    dict set wanted $name 1
  }
  set found [dict create]
  foreach source $sources {
    set reached [dict create]
    set seen [dict create]
    set queue {}
    foreach iterm [[dict get $::instances $source] getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL"} {
        lappend queue [list $iterm {} {}]
      }
    }
    for {set next 0} {$next < [llength $queue]} {incr next} {
      lassign [lindex $queue $next] iterm path nets
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend nets $net
      foreach port [$net getBTerms] {
        set name [string map {\\ {}} [$port getName]]
        if {[dict exists $wanted $name] && ![dict exists $reached $name]} {
          dict set reached $name [list $path $nets]
        }
      }
      foreach sink [$net getITerms] {
        if {[[$sink getMTerm] getIoType] ne "INPUT" || [[$sink getMTerm] getName] in {SI SE}} continue
        set inst [$sink getInst]
        set name [string map {\\ {}} [$inst getName]]
        if {[is_register [[$inst getMaster] getName]]} {
          if {[dict exists $wanted $name] && ![dict exists $reached $name]} {
            dict set reached $name [list $path $nets]
          }
          continue
        }
        if {[dict exists $seen $name] || [llength $path] > 16} continue
        dict set seen $name 1
        foreach output [$inst getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getSigType] eq "SIGNAL"} {
            lappend queue [list $output [concat $path [list $name]] $nets]
          }
        }
      }
    }
    if {[dict size $reached]} {
      dict set found $source $reached
    }
  }
  return $found
}

# Registers that drive the data pins of the given registers through combinational logic.
proc trace_backward {names} {
  set drivers [dict create]
  foreach name $names {
    set seen [dict create]
    set queue {}
    foreach iterm [[dict get $::instances $name] getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getName] ni {SI SE CLK}} {
        lappend queue $iterm
      }
    }
    while {[llength $queue]} {
      set queue [lassign $queue iterm]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach driver [$net getITerms] {
        if {[[$driver getMTerm] getIoType] ne "OUTPUT"} continue
        set inst [$driver getInst]
        set driver_name [string map {\\ {}} [$inst getName]]
        if {[is_register [[$inst getMaster] getName]]} {
          dict set drivers $driver_name 1
        } elseif {![dict exists $seen $driver_name]} {
          dict set seen $driver_name 1
          foreach input [$inst getITerms] {
            if {[[$input getMTerm] getIoType] eq "INPUT" && [$input getSigType] eq "SIGNAL"} {
              lappend queue $input
            }
          }
        }
      }
    }
  }
  lsort -dictionary [dict keys $drivers]
}

# SEGMENT FIGURES
proc guide_layers {nets} {
  array set lengths {}
  set total 0.0
  foreach net [lsort -unique $nets] {
    set boxes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      # Routed: each step between two points of a path, on the layer that the decoder stands on.
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      set previous ""
      while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
          set previous ""
        }
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
          set point [lrange [$decoder getPoint] 0 1]
          if {$previous ne ""} {
            lappend boxes [list [[$decoder getLayer] getName] \
              [expr {abs([lindex $point 0] - [lindex $previous 0])}] [expr {abs([lindex $point 1] - [lindex $previous 1])}]]
          }
          set previous $point
        }
      }
    } else {
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend boxes [list [[$guide getLayer] getName] [$box dx] [$box dy]]
      }
    }
    foreach item $boxes {
      lassign $item layer dx dy
      set length [expr {max($dx, $dy) / double($::dbu)}]
      if {![info exists lengths($layer)]} {
        set lengths($layer) 0.0
      }
      set lengths($layer) [expr {$lengths($layer) + $length}]
      set total [expr {$total + $length}]
    }
  }
  if {$total == 0.0} {
    return "not available"
  }
  set shares {}
  foreach layer [lsort -dictionary [array names lengths]] {
    set share [expr {100.0 * $lengths($layer) / $total}]
    if {$share >= 5.0} {
      lappend shares [format "%s %.0f%%" $layer $share]
    }
  }
  join $shares ", "
}

# Paths end on data pins only: the scan input of a station's flop is checked too, but belongs to
# its chain and not to the bus.
proc data_pins {names} {
  set pins {}
  foreach name $names {
    if {![dict exists $::instances $name]} {
      lappend pins {*}[get_ports $name]
      continue
    }
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ni {SI SE CLK clk}} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc worst_path {from to {delay max}} {
  set worst {}
  foreach path [find_timing_paths -from [timing_objects $from] -to [data_pins $to] -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# Repeaters are the flow's buffers and inverters. Hold buffers are counted apart, and the
# netlist's own inverters (on the QN of every scan flop) are left out.
proc repeater_kind {name} {
  set inst [dict get $::instances $name]
  if {![is_repeater [[$inst getMaster] getName]] || [regexp {(^|\.)_\d+_$} $name]} {
    return ""
  }
  expr {[string match hold* $name] ? "hold" : "repeater"}
}

set bus_sources [dict create]
proc report_segment {bus from_label from to_label to} {
  foreach name $from {
    dict set ::bus_sources $name $bus
  }
  set found [trace_forward $from $to]
  set loads [dict create]
  set kinds [dict create repeater {} hold {}]
  set nets {}
  set counts {}
  set pitches {}
  set longest 0.0
  dict for {source reached} $found {
    set shortest {}
    dict for {sink entry} $reached {
      lassign $entry path path_nets
      dict set loads $sink 1
      lappend nets {*}$path_nets
      foreach name $path {
        set kind [repeater_kind $name]
        if {$kind ne ""} {
          dict lappend kinds $kind $name
        }
      }
      if {$shortest eq "" || [llength $path] < [llength [lindex $shortest 1]]} {
        set shortest [list $sink $path]
      }
    }

    # One path a bit, to the nearest load in cells
    lassign $shortest sink path
    set count 0
    set previous [place_of $source]
    foreach name [concat $path [list $sink]] {
      set here [place_of $name]
      set hop [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
      set longest [expr {max($longest, $hop)}]
      set previous $here
      if {$name ne $sink && [repeater_kind $name] eq "repeater"} {
        incr count
      }
    }
    lassign [place_of $source] x0 y0
    lassign [place_of $sink] x1 y1
    lappend counts $count
    lappend pitches [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / ($count + 1)}]
  }

  puts [format "%s: %s -> %s" $bus $from_label $to_label]
  if {[dict size $found] == 0} {
    puts "  no path found from [llength $from] registers to [llength $to] loads"
    return {}
  }
  set bits [dict size $found]
  set worst [worst_path $from $to]
  set worst_hold [worst_path $from $to min]
  puts [format "  bits %d of %d registers, loads %d of %d" $bits [llength $from] [dict size $loads] [llength $to]]
  puts [format "  x %s -> %s um" [x_spread [dict keys $found]] [x_spread [dict keys $loads]]]
  puts [format "  repeaters %d, %.1f a bit (max %d), pitch %.1f um, longest wire %.1f um, hold buffers %d" \
    [llength [lsort -unique [dict get $kinds repeater]]] [expr {[tcl::mathop::+ {*}$counts] / double($bits)}] \
    [tcl::mathfunc::max {*}$counts] [expr {[tcl::mathop::+ {*}$pitches] / $bits}] $longest \
    [llength [lsort -unique [dict get $kinds hold]]]]
  set kind [expr {$::final ? {routed} : {guide}}]
  set layers [guide_layers $nets]
  puts "  $kind layers: $layers"
  if {[llength $worst]} {
    puts [format "  worst setup slack %.1f ps, %s -> %s" {*}$worst]
  }
  if {[llength $worst_hold]} {
    puts [format "  worst hold slack %.1f ps, %s -> %s" {*}$worst_hold]
  }
  table_row leg $bus "$from_label -> $to_label" bits $bits \
    from_x [x_spread [dict keys $found]] to_x [x_spread [dict keys $loads]] \
    repeaters_a_bit [format %.1f [expr {[tcl::mathop::+ {*}$counts] / double($bits)}]] \
    pitch [format %.1f [expr {[tcl::mathop::+ {*}$pitches] / $bits}]] longest_wire [format %.1f $longest] \
    hold_buffers [llength [lsort -unique [dict get $kinds hold]]] layers $layers \
    setup [slack_of $worst] hold [slack_of $worst_hold] setup_path [lrange $worst 1 2] hold_path [lrange $worst_hold 1 2]
  return [list $worst $worst_hold $nets]
}

# TABLE ROWS
# One row a line, tab-separated key and value pairs, for scripts/bus_report.sh to merge the corners.
set table [expr {[info exists ::env(AXC_BUS_TABLE)] ? [open $::env(AXC_BUS_TABLE) w] : ""}]
proc table_row {kind bus item args} {
  if {$::table eq ""} return
  puts $::table [join [concat [list kind $kind bus $bus item $item corner $::corner] $args] "\t"]
}

proc slack_of {worst} {
  expr {[llength $worst] ? [format %.1f [lindex $worst 0]] : ""}
}

# Legs are the station-to-station hops, and any local legs (such as stations to macros) follow.
proc report_bus {bus stations {local {}}} {
  set worst {}
  set worst_hold {}
  set nets {}
  set legs {}
  foreach {from_label from} [lrange $stations 0 end-2] {to_label to} [lrange $stations 2 end] {
    lappend legs $from_label $from $to_label $to
  }
  foreach {from_label from to_label to} [concat $legs $local] {
    lassign [report_segment $bus $from_label $from $to_label $to] setup hold leg_nets
    lappend nets {*}$leg_nets
    if {[llength $setup] && ($worst eq "" || [lindex $setup 0] < [lindex $worst 0])} {
      set worst $setup
    }
    if {[llength $hold] && ($worst_hold eq "" || [lindex $hold 0] < [lindex $worst_hold 0])} {
      set worst_hold $hold
    }
  }
  puts "$bus stations:"
  foreach {label names} $stations {
    puts [format "  %-20s %4d  x %s um" $label [llength $names] [x_spread $names]]
    table_row station $bus $label registers [llength $names] x [x_spread $names]
  }
  set layers [guide_layers $nets]
  puts "$bus layers over every leg: $layers"
  if {[llength $worst]} {
    puts [format "%s worst setup slack %.1f ps" $bus [lindex $worst 0]]
  }
  if {[llength $worst_hold]} {
    puts [format "%s worst hold slack %.1f ps" $bus [lindex $worst_hold 0]]
  }
  puts ""
  table_row bus $bus all layers $layers setup [slack_of $worst] hold [slack_of $worst_hold] \
    setup_path [lrange $worst 1 2] hold_path [lrange $worst_hold 1 2]
}

# MEMORY REQUEST BUS
set stations [list capture [members {^capture\.request_(valid|write|row|data)}]]
for {set pair 0} {$pair < 8} {incr pair} {
  lappend stations "bank\[$pair\]" [members "^bank\\\[$pair\\\]\\.pair\\.request_out_"]
}
set macros [members {^bank\[\d\]\.pair\.(west|east)_sram\.macro$}]
set local [list "all stations" [members {^bank\[\d\]\.pair\.request_out_}] macros $macros]
report_bus request $stations $local

# READ RETURN CHAIN
set stations {}
for {set pair 7} {$pair >= 0} {incr pair -1} {
  lappend stations "bank\[$pair\]" [members "^bank\\\[$pair\\\]\\.pair\\.return_out_"]
}
# The chain ends on the readback and engine registers that its last station reaches.
set reached [dict create]
dict for {source loads} [trace_forward [lindex $stations end] [members {^(capture|cov_engine)\.}]] {
  dict for {name entry} $loads {
    dict set reached $name 1
  }
}
lappend stations "capture and engine" [lsort -dictionary [dict keys $reached]]
report_bus return $stations [list macros $macros "all stations" [members {^bank\[\d\]\.pair\.return_out_}]]

# DEMAPPER OUTPUTS
set first_east [east_stage 0]
set stage_b [lsearch -all -inline -regexp [trace_backward $first_east] {^predictor\.}]
set stations [list "predictor stage B" $stage_b "east_pipe stage 0" $first_east]
lappend stations "east_pipe stage 1" [east_stage 1] "east_pipe stage 2" [east_stage 2]
lappend stations "dm_* ports" [port_members {^dm_}]
report_bus dm $stations

# COEFFICIENT LOAD
set stations [list solver [members {^solver\.word_(valid|index|data)}]]
lappend stations update_ctrl [members {^update_ctrl\.load_(valid|index|data)}]
lappend stations "predictor shadow" [members {^predictor\.shadow(\[|_gate\.gate)}]
report_bus coefficient $stations

# RING PASS-THROUGH
set stations [list ring_slave [members {^ring_slave\.ring_out_}] "ring_out_* ports" [port_members {^ring_out_}]]
report_bus ring $stations

# PAIR CHANNELS
puts "pair channels, with the stations' registers that stand inside them:"
for {set pair 0} {$pair < 8} {incr pair} {
  set left [expr {[[[dict get $instances "bank\[$pair\].pair.west_sram.macro"] getBBox] xMax] / double($dbu)}]
  set right [expr {[[[dict get $instances "bank\[$pair\].pair.east_sram.macro"] getBBox] xMin] / double($dbu)}]
  set line [format "  bank\[%d\] %.1f to %.1f um:" $pair $left $right]
  foreach kind {request return} {
    set names [members "^bank\\\[$pair\\\]\\.pair\\.${kind}_out_"]
    set inside 0
    foreach name $names {
      set x [lindex [place_of $name] 0]
      if {$x >= $left && $x <= $right} {
        incr inside
      }
    }
    append line [format " %s %d of %d," $kind $inside [llength $names]]
    table_row channel $kind "bank\[$pair\]" left [format %.1f $left] right [format %.1f $right] \
      inside $inside registers [llength $names] x [x_spread $names]
  }
  puts [string trimright $line ,]
}

# OTHER LONG CONNECTIONS
# Every register, macro and input port is traced to the registers, macros and ports that it
# reaches through logic. A group (the name with its indices starred) whose farthest load stands
# more than a third of the core's width away is listed, and reported like a bus when no register
# of it launches a leg of the buses above. Reset and scan enable fan out across the block and are listed too.
set core_box [$block getCoreArea]
set long [expr {[$core_box dx] / double($dbu) / 3.0}]
proc group_of {name} {
  regsub {\$_.*$} [regsub -all {\[\d+\]} $name {[*]}] {} group
  return $group
}

proc reach {source} {
  set queue {}
  set reached {}
  if {[dict exists $::instances $source]} {
    foreach iterm [[dict get $::instances $source] getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  } else {
    set net [[dict get $::ports $source] getNet]
    if {$net ne "NULL"} {
      lappend queue $net
    }
  }
  set seen [dict create]
  for {set next 0} {$next < [llength $queue]} {incr next} {
    set net [lindex $queue $next]
    if {[$net getSigType] ne "SIGNAL"} continue
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend reached [string map {\\ {}} [$port getName]]
      }
    }
    foreach sink [$net getITerms] {
      if {[[$sink getMTerm] getIoType] ne "INPUT" || [[$sink getMTerm] getName] in {SI SE CLK}} continue
      set inst [$sink getInst]
      set name [string map {\\ {}} [$inst getName]]
      if {[is_register [[$inst getMaster] getName]]} {
        lappend reached $name
        continue
      }
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getSigType] eq "SIGNAL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  lsort -unique $reached
}

set sources {}
foreach name [dict keys $instances] {
  set master [[[dict get $instances $name] getMaster] getName]
  if {[is_register $master] && ![string match ICG* $master]} {
    lappend sources $name
  }
}
foreach name [dict keys $ports] {
  if {[[dict get $ports $name] getIoType] eq "INPUT" && [[dict get $ports $name] getSigType] eq "SIGNAL"} {
    lappend sources $name
  }
}
set groups [dict create]
foreach source $sources {
  lassign [place_of $source] x0 y0
  set far {}
  set distance 0.0
  foreach sink [reach $source] {
    lassign [place_of $sink] x1 y1
    set hop [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$hop > $long} {
      lappend far $sink
      set distance [expr {max($distance, $hop)}]
    }
  }
  if {[llength $far]} {
    set group [group_of $source]
    dict lappend groups $group [list $source $distance $far]
  }
}

puts [format "connections longer than %.1f um, by source group:" $long]
dict for {group entries} $groups {
  set names [lmap entry $entries {lindex $entry 0}]
  set distance [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
  set far [lsort -unique [concat {*}[lmap entry $entries {lindex $entry 2}]]]
  set sink_groups [lsort -unique [lmap name $far {group_of $name}]]
  set held 0
  foreach name $names {
    if {[dict exists $bus_sources $name]} {
      set held 1
    }
  }
  puts [format "  %-48s %4d bits, %5d loads in %3d groups, farthest %.1f um%s" $group [llength $names] \
    [llength $far] [llength $sink_groups] $distance [expr {$held ? ", on a bus above" : ""}]]
  table_row long $group "[llength $sink_groups] groups" bits [llength $names] loads [llength $far] \
    farthest [format %.1f $distance] held $held sinks [lrange $sink_groups 0 3]
  if {!$held && [llength $sink_groups] <= 4} {
    report_bus $group [list $group $names [join $sink_groups ", "] $far]
  }
}
if {$table ne ""} {
  close $table
}
puts "bus report: done"
