# SETTINGS
set step $::env(HOLD_GAP_STEP)
set out $::env(HOLD_GAP_OUT)
set pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : "hold*"}]
set failures {}

proc stop {} {
  foreach failure $::failures {
    puts "hold gap: FAIL $failure"
  }
  if {[llength $::failures]} {
    puts "hold gap: FAIL [llength $::failures] findings"
    exit 1
  }
}

proc need {file} {
  if {$file eq "" || ![file readable $file]} {
    lappend ::failures "missing file '$file'"
  }
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# ENDPOINT CLASSES
# The rules of flow/hold_classes.tcl, applied to the endpoint itself. Its scan shift class is split
# in two. An SI pin fed from a flop's QN or a lockup latch is a scan link, and every other SI or SE
# pin is scan other.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc domain_of {inst} {
  global domains
  if {[dict exists $domains $inst]} {
    return [dict get $domains $inst]
  }
  set root "none"
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
    set net [$clock getNet]
    while {1} {
      if {[llength [$net getBTerms]]} {
        set root [[lindex [$net getBTerms] 0] getName]
        break
      }
      set driver [driver_of $net]
      if {$driver eq ""} break
      set gate [$driver getInst]
      set master [[$gate getMaster] getName]
      if {[string match ICG* $master]} {
        set net [[$gate findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set net [[$gate findITerm A] getNet]
      } else {
        set root [plain [$gate getName]]
        break
      }
      if {$net eq "NULL"} break
    }
  }
  dict set domains $inst $root
  return $root
}
set domains {}

proc starts_of {pin} {
  set starts {}
  foreach start [sta::get_fanin -to $pin -startpoints_only -flat] {
    if {[get_property $start is_port]} continue
    lappend starts [sta::sta_to_db_inst [get_cells -of_objects $start]]
  }
  return $starts
}

proc is_station {inst} {
  return [regexp {bank\[\d+\]\.pair\.(request|return)_out_} [plain [$inst getName]]]
}

# Driver behind buffers
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc class_of {pin} {
  if {[$pin is_top_level_port]} {
    return other
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return "SRAM inputs"
  }
  if {$name eq "SI"} {
    set source [scan_source $iterm]
    if {$source ne ""} {
      set feeder [$source getInst]
      if {[string match scan_lockup_* [$feeder getName]]
          || ([[$feeder getMaster] isSequential] && [[$source getMTerm] getName] eq "QN")} {
        return "scan link"
      }
    }
    return "scan other"
  }
  if {$name eq "SE"} {
    return "scan other"
  }
  set starts [starts_of $pin]
  foreach start $starts {
    if {[[$start getMaster] isSequential] && ![[$start getMaster] isBlock]
        && [domain_of $start] ne [domain_of $inst]} {
      return crossings
    }
  }
  if {[is_station $inst]} {
    return stations
  }
  if {$inst in $starts} {
    return loop
  }
  return other
}

# CLOCK LEAF
proc leaf_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return port
  }
  return [[$driver getInst] getName]
}

# MEASURE ONE DATABASE IN ONE MODE
if {$step in {estimate extracted}} {
  set mode $::env(HOLD_GAP_MODE)
  set db $::env(HOLD_GAP_DB)
  set sdc $::env(AXC_ROOT)/constraints/axc_$mode.sdc
  need $db
  need $sdc
  if {$step eq "extracted"} {
    set spef [expr {[info exists ::env(HOLD_GAP_SPEF)] ? $::env(HOLD_GAP_SPEF) : ""}]
    need $spef
  }
  stop
  file mkdir $out

  # LIBRARIES, DATABASE, PARASITICS
  if {$step eq "estimate"} {
    # This step runs through the flow's `run` target, which gives it the flow's scripts and both
    # corners' library lists. The routes are the ones that the global-route stage stored.
    source $::env(SCRIPTS_DIR)/load.tcl
    source $::env(PLATFORM_TCL)
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $db
    source $::env(LAYER_PARASITICS_FILE)
    if {![grt::have_routes]} {
      lappend failures "$db holds no global routes"
      stop
    }
    estimate_parasitics -global_routing
    set scene {-scenes fast}
    set source "$db, global-route estimate, fast corner"
  } else {
    set platform $::env(FLOW_HOME)/platforms/asap7
    source $platform/liberty_suppressions.tcl
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach vt {L SL} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_FF_nldm_*.lib*]
      }
    }
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_db $db
    read_spef $spef
    set scene {}
    set source "$db, $spef, FF"
  }
  # The SDC places its port delays at the register whose clock arrives nearest the mean, so it is
  # read after the parasitics, as in flow/eco.tcl. The flow's own load reads it first.
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  puts "hold gap: $step $mode, $source"

  # PARASITICS COVERAGE
  # A driver without parasitics is timed with no wire, which reads as less hold slack and not as an
  # error. The tree's dummy loads drive no net and are left out.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    lappend failures "no parasitic annotation report"
  }
  set bare 0
  set examples {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr bare
    if {[llength $examples] < 3} {
      lappend examples $name
    }
  }
  if {$bare} {
    lappend failures "$bare drivers with loads have no parasitics, such as [join $examples {, }]"
  }
  stop

  # HOLD BUFFERS AND CLOCK LEAVES
  set block [ord::get_db_block]
  set holds [lsort [lmap inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    $inst getName
  }]]
  set file [open $out/${step}_$mode.holds w]
  puts $file [join $holds \n]
  close $file
  set file [open $out/${step}_$mode.leaves w]
  foreach pin [sta::all_registers -clock_pins] {
    puts $file "[get_full_name $pin]\t[leaf_of $pin]"
  }
  close $file

  # ENDPOINTS
  # The path ends are read out first, since later queries can update the timing, which frees them.
  # Pins stay valid.
  set ends {}
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 {*}$scene] {
    set pin [$end pin]
    set name [get_full_name $pin]
    set slack [ps [$end slack]]
    if {[dict exists $ends $name] && [dict get $ends $name slack] <= $slack} continue
    set path [$end path]
    set start [$path start_path]
    set target [$end target_clk_path]
    dict set ends $name [dict create pin $pin slack $slack role [$end check_role] check [$end is_check] \
      margin [ps [$end margin]] required [ps [$end data_required_time]] skew [ps [$end clk_skew]] \
      pins [$path pins] start [$start pin] tag [$start tag] \
      capture_pin [expr {$target eq "NULL" ? "" : [$target pin]}] \
      capture [expr {$target eq "NULL" ? "-" : [ps [$target arrival]]}]]
  }

  set rows {}
  set started [clock seconds]
  dict for {name end} $ends {
    set slack [dict get $end slack]
    set pins [dict get $end pins]
    set start_pin [dict get $end start]
    set index [lsearch -exact $pins $start_pin]
    if {$index < 0} {
      lappend failures "$name: its start [get_full_name $start_pin] is not on its path"
      continue
    }
    # Hold buffers on the path
    set buffers {}
    foreach data_pin [lrange $pins 0 $index] {
      if {[$data_pin is_top_level_port]} continue
      set inst [get_full_name [$data_pin instance]]
      if {[string match $pattern $inst] && $inst ni $buffers} {
        lappend buffers $inst
      }
    }

    # Their delay is taken from the earliest arrivals at each buffer's pins, rise and fall averaged.
    set buffer_delay 0.0
    foreach inst $buffers {
      set input [get_pins -quiet $inst/A]
      set output [get_pins -quiet $inst/Y]
      if {$input eq "" || $output eq ""} {
        lappend failures "hold buffer $inst has no pins A and Y"
        continue
      }
      set delay 0.0
      foreach edge {rise fall} {
        set delay [expr {$delay + ([get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge]) / 2.0}]
      }
      set buffer_delay [expr {$buffer_delay + $delay}]
    }

    # The launch clock pin is the pin behind the start on the same instance. The tag names the clock
    # and its edge, whose time is taken off, so that a lockup latch opened by the falling edge reads
    # its latency and not half a shift period more.
    set launch_pin ""
    set launch -
    set next [lindex $pins [expr {$index + 1}]]
    if {![$start_pin is_top_level_port] && $next ne "" && ![$next is_top_level_port]
        && [get_full_name [$next instance]] eq [get_full_name [$start_pin instance]]} {
      set launch_pin $next
      if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [dict get $end tag] -> clock edge]} {
        set edge [expr {$edge eq "^" ? "rise" : "fall"}]
        set value [get_property $launch_pin arrival_min_$edge]
        if {[string is double -strict $value] && abs($value) < 1e6} {
          set launch [expr {$value - [ps [[sta::find_clock $clock] time $edge]]}]
        }
      }
    }

    # Capture clock
    set capture [dict get $end capture]
    set capture_pin [dict get $end capture_pin]

    # The timer gives the required time and its clock skew, which is the launch clock less the
    # capture clock, the CRPR credit and the uncertainty, but neither the credit nor the uncertainty
    # alone. Both follow from the two sums, and the comparison step checks that the uncertainty
    # comes out as one value.
    set hold -
    set crpr -
    set uncertainty -
    if {[dict get $end check]} {
      set hold [dict get $end margin]
      if {$launch ne "-" && $capture ne "-"} {
        set required [dict get $end required]
        set crpr [expr {($hold + $launch - $required - [dict get $end skew]) / 2.0}]
        set uncertainty [expr {$required - $capture - $hold + $crpr}]
      }
    }

    # Same leaf
    set launch_leaf [expr {$launch_pin eq "" ? "" : [leaf_of $launch_pin]}]
    set capture_leaf [expr {$capture_pin eq "" ? "" : [leaf_of $capture_pin]}]
    set same_leaf -
    if {$launch_leaf ne "" && $capture_leaf ne ""} {
      set same_leaf [expr {$launch_leaf eq $capture_leaf}]
    }

    # Class
    set class -
    if {$step eq "extracted"} {
      set class [class_of [dict get $end pin]]
    }
    dict set rows $name [list $class $slack [dict get $end role] $hold $launch $capture $crpr $uncertainty \
      $same_leaf [expr {$launch_pin eq "" ? "-" : [get_full_name $launch_pin]}] \
      [expr {[llength $buffers] ? [join $buffers ,] : "-"}] $buffer_delay \
      [expr {$capture_pin eq "" ? "-" : [get_full_name $capture_pin]}]]
  }

  # TABLE
  set number {x {expr {$x eq "-" ? "-" : [format %.3f $x]}}}
  set file [open $out/${step}_$mode.tsv w]
  puts $file [join {pin class slack role hold launch capture crpr uncertainty same_leaf launch_pin hold_buffers buffer_delay
    capture_pin} \t]
  set worst ""
  set by_class {}
  dict for {name row} $rows {
    lassign $row class slack role hold launch capture crpr uncertainty same_leaf launch_pin buffers buffer_delay \
      capture_pin
    puts $file [join [list $name $class [format %.3f $slack] $role [apply $number $hold] [apply $number $launch] \
      [apply $number $capture] [apply $number $crpr] [apply $number $uncertainty] $same_leaf $launch_pin $buffers \
      [format %.3f $buffer_delay] $capture_pin] \t]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    dict incr by_class $class
  }
  close $file
  if {![dict size $rows]} {
    lappend failures "no hold-checked endpoint in $mode"
  }
  stop

  # COUNTS
  if {$step eq "extracted"} {
    dict for {class count} $by_class {
      puts [format "hold gap: %-12s %6d endpoints" $class $count]
    }
  }
  puts [format "hold gap: %d hold buffers (%s) in the database, %d s for the endpoints" \
    [llength $holds] $pattern [expr {[clock seconds] - $started}]]
  puts [format "hold gap: DONE %s %s, %d endpoints, worst hold %+.1f ps" $step $mode [dict size $rows] $worst]
  exit
}

# COMPARE
if {$step ne "compare"} {
  lappend failures "unknown step '$step'"
  stop
}

# READ THE TABLES
set columns {pin class slack role hold launch capture crpr uncertainty same_leaf launch_pin hold_buffers buffer_delay
  capture_pin}
set numeric {slack hold launch capture crpr uncertainty buffer_delay}

proc read_rows {path} {
  global columns numeric failures
  set rows {}
  set file [open $path]
  set header [gets $file]
  if {$header ne [join $columns \t]} {
    lappend failures "$path: unexpected header"
    close $file
    return $rows
  }
  set number 1
  while {[gets $file line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != [llength $columns]} {
      lappend failures "$path:$number: unparsed line"
      continue
    }
    set row {}
    foreach column $columns value $fields {
      if {$column in $numeric && $value ne "-" && ![string is double -strict $value]} {
        lappend failures "$path:$number: $column is '$value'"
      }
      dict set row $column $value
    }
    dict set rows [dict get $row pin] $row
  }
  close $file
  return $rows
}

proc read_names {path} {
  set names {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {$line ne ""} {
      dict set names $line 1
    }
  }
  close $file
  return $names
}

foreach step_name {estimate extracted} {
  foreach mode {func shift} {
    need $out/${step_name}_$mode.tsv
  }
  need $out/${step_name}_func.holds
  need $out/${step_name}_func.leaves
}
stop
foreach step_name {estimate extracted} {
  foreach mode {func shift} {
    set table($step_name,$mode) [read_rows $out/${step_name}_$mode.tsv]
  }
  set holds($step_name) [read_names $out/${step_name}_func.holds]
  set leaves($step_name) {}
  set file [open $out/${step_name}_func.leaves]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 2} {
      lappend failures "$out/${step_name}_func.leaves:$number: unparsed line"
      continue
    }
    dict set leaves($step_name) {*}$fields
  }
  close $file
}
stop

# Clock pins moved by the ECO
set moved {}
dict for {pin leaf} $leaves(extracted) {
  if {[dict exists $leaves(estimate) $pin] && [dict get $leaves(estimate) $pin] ne $leaf} {
    dict set moved $pin 1
  }
}
puts "hold gap: [dict size $moved] clock pins on another leaf after the ECO: [join [lsort [dict keys $moved]] {, }]"

# Check skew
proc check_skew {row} {
  if {[dict get $row launch] eq "-" || [dict get $row capture] eq "-"} {
    return {- -}
  }
  set skew [expr {[dict get $row capture] - [dict get $row launch]}]
  if {[dict get $row crpr] eq "-"} {
    return [list $skew -]
  }
  return [list $skew [expr {$skew - [dict get $row crpr]}]]
}

# MODE OF RECORD
# Scan links are read in shift. So are crossings, since func has no hold check between clk and
# ring_clk and shift puts the ring slave on clk, and the endpoints that only shift checks (the SE
# pins, which func ties through scan_en). Every other endpoint is read in func.
set records {}
set unmatched {func 0 shift 0}
set class_disagree 0
set pins [lsort -unique [concat [dict keys $table(extracted,func)] [dict keys $table(extracted,shift)]]]
foreach pin $pins {
  set in_func [dict exists $table(extracted,func) $pin]
  set class [dict get [expr {$in_func ? $table(extracted,func) : $table(extracted,shift)}] $pin class]
  if {$in_func && [dict exists $table(extracted,shift) $pin]
      && [dict get $table(extracted,shift) $pin class] ne $class} {
    incr class_disagree
  }
  set mode [expr {$class in {"scan link" crossings} || !$in_func ? "shift" : "func"}]
  if {![dict exists $table(extracted,$mode) $pin]} continue
  set final [dict get $table(extracted,$mode) $pin]
  if {![dict exists $table(estimate,$mode) $pin]} {
    dict incr unmatched $mode
    continue
  }
  set estimate [dict get $table(estimate,$mode) $pin]

  # ECO changes on the path
  set changes {}
  foreach name [split [dict get $final hold_buffers] ,] {
    if {$name ne "-" && ![dict exists $holds(estimate) $name]} {
      lappend changes gained
      break
    }
  }
  foreach name [split [dict get $estimate hold_buffers] ,] {
    if {$name ne "-" && ![dict exists $holds(extracted) $name]} {
      lappend changes lost
      break
    }
  }
  foreach clock_pin [list [dict get $final launch_pin] [dict get $estimate launch_pin] [dict get $final capture_pin]] {
    if {[dict exists $moved $clock_pin]} {
      lappend changes "clock moved"
      break
    }
  }

  set skew [check_skew $final]
  set estimate_skew [check_skew $estimate]
  set buffers [expr {[dict get $final hold_buffers] eq "-" ? 0 : [llength [split [dict get $final hold_buffers] ,]]}]
  dict set records $pin [dict create class $class mode $mode same_leaf [dict get $final same_leaf] \
    skew [lindex $skew 0] crpr [dict get $final crpr] check_skew [lindex $skew 1] \
    uncertainty [list [dict get $final uncertainty] [dict get $estimate uncertainty]] \
    hold [dict get $final hold] buffer_delay [dict get $final buffer_delay] \
    unbuffered [expr {[dict get $final slack] - [dict get $final buffer_delay]}] \
    estimate [dict get $estimate slack] extracted [dict get $final slack] \
    gap [expr {[dict get $estimate slack] - [dict get $final slack]}] \
    clock_gap [expr {[lindex $skew 1] eq "-" || [lindex $estimate_skew 1] eq "-" ? "-" : [lindex $skew 1] - [lindex $estimate_skew 1]}] \
    buffers $buffers buffer_names [dict get $final hold_buffers] change [expr {[llength $changes] ? [join $changes ", "] : "-"}] \
    launch_pin [dict get $final launch_pin]]
}
set only_estimate 0
foreach mode {func shift} {
  foreach pin [dict keys $table(estimate,$mode)] {
    if {![dict exists $table(extracted,$mode) $pin]} {
      incr only_estimate
    }
  }
}

# UNCERTAINTY CHECK
foreach side {0 1} label {extracted estimate} {
  set values {}
  dict for {pin record} $records {
    set value [lindex [dict get $record uncertainty] $side]
    if {$value ne "-"} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    lappend failures "no $label endpoint has both clock arrivals"
    continue
  }
  set values [lsort -real $values]
  puts [format "hold gap: %s uncertainty from the decomposition %.2f to %.2f ps at %d endpoints" \
    $label [lindex $values 0] [lindex $values end] [llength $values]]
  if {[lindex $values end] - [lindex $values 0] > 0.05} {
    lappend failures "the $label slack does not decompose: its uncertainty is not one value"
  }
}

# TABLE
set file [open $out/hold_gap.tsv w]
puts $file [join {pin class mode same_leaf skew crpr hold slack_estimate slack_extracted gap gap_clock hold_buffers
  buffer_delay slack_unbuffered eco_change launch_pin} \t]
foreach pin [lsort [dict keys $records]] {
  set record [dict get $records $pin]
  set fields [list $pin]
  foreach key {class mode same_leaf skew crpr hold estimate extracted gap clock_gap buffers buffer_delay unbuffered
    change launch_pin} {
    set value [dict get $record $key]
    if {$key in {skew crpr hold estimate extracted gap clock_gap buffer_delay unbuffered} && $value ne "-"} {
      set value [format %.3f $value]
    }
    lappend fields $value
  }
  puts $file [join $fields \t]
}
close $file

# SUMMARY
proc percentile {sorted p} {
  set n [llength $sorted]
  if {!$n} {
    return "-"
  }
  set rank [expr {max(1, int(ceil($p / 100.0 * $n)))}]
  return [lindex $sorted [expr {min($rank, $n) - 1}]]
}

proc cell {value} {
  if {$value eq "-"} {
    return [format %7s -]
  }
  return [format %7.1f $value]
}

proc values {items key} {
  set found {}
  foreach record $items {
    if {[dict get $record $key] ne "-"} {
      lappend found [dict get $record $key]
    }
  }
  return [lsort -real $found]
}

proc mean {values} {
  if {![llength $values]} {
    return "-"
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set layout "hold gap: %-22s %6s %7s%7s%7s%7s%7s  %7s%7s  %7s%7s  %7s%7s  %7s  %6s"
proc summary {label items} {
  set gaps [values $items gap]
  set finals [values $items extracted]
  set skews [values $items skew]
  set check_skews [values $items check_skew]
  set buffered 0
  foreach record $items {
    if {[dict get $record buffers]} {
      incr buffered
    }
  }
  set line [format "hold gap: %-22s %6d " $label [llength $items]]
  foreach p {50 90 95 99 100} {
    append line [cell [percentile $gaps $p]]
  }
  append line "  " [cell [percentile $finals 1]] [cell [percentile $finals 50]]
  append line "  " [cell [percentile $skews 50]] [cell [percentile $skews 90]]
  append line "  " [cell [percentile $check_skews 50]] [cell [percentile $check_skews 90]]
  append line "  " [cell [mean [values $items hold]]] [format "  %6d" $buffered]
  puts $line
  return $gaps
}

# A buffered endpoint that reads under 0 without its hold buffers needs them for the check itself,
# one under the margin needs them for the margin alone, and one above it shares them with another
# endpoint.
proc causes {label items margin} {
  set buffered {}
  set bare {}
  foreach record $items {
    if {[dict get $record buffers]} {
      lappend buffered $record
    } else {
      lappend bare $record
    }
  }
  set needed {}
  set by_margin {}
  set shared 0
  foreach record $buffered {
    set value [dict get $record unbuffered]
    if {$value < 0} {
      lappend needed $record
    } elseif {$value < $margin} {
      lappend by_margin $record
    } else {
      incr shared
    }
  }
  set unbuffered [values $buffered unbuffered]
  puts [format "hold gap: %-22s %6d %7s%7s  %6d%7s%7s  %6d%7s%7s  %6d  %7s%7s" $label [llength $buffered] \
    [cell [percentile $unbuffered 10]] [cell [percentile $unbuffered 50]] \
    [llength $needed] [cell [percentile [values $needed check_skew] 50]] [cell [mean [values $needed hold]]] \
    [llength $by_margin] [cell [percentile [values $by_margin check_skew] 50]] [cell [mean [values $by_margin hold]]] \
    $shared [cell [percentile [values $bare check_skew] 50]] [cell [mean [values $bare hold]]]]
}

# Groups
set groups {}
set changed {}
dict for {pin record} $records {
  set class [dict get $record class]
  if {[dict get $record change] ne "-"} {
    dict lappend changed $class $record
    continue
  }
  if {$class eq "scan link"} {
    dict lappend groups [expr {[dict get $record same_leaf] eq "1" ? "scan link, same leaf" : "scan link, other leaf"}] $record
  }
  dict lappend groups $class $record
}

# Gap by class
set units [format $layout class count "gap 50" 90 95 99 max "final 1" 50 "skew 50" 90 "check 50" 90 hold buffer]
puts "hold gap: estimate at global route against extraction at FF, in ps. Gap is the estimate less the extracted slack,"
puts "hold gap: skew the capture clock less the launch clock, check the skew less the CRPR credit, hold the mean"
puts "hold gap: library hold time, buffer the endpoints with a hold buffer on their path. Percentiles by rank."
puts $units
set order {"scan link" "scan link, same leaf" "scan link, other leaf" "scan other" "SRAM inputs" loop stations crossings other}
set gaps {}
foreach class $order {
  if {[dict exists $groups $class]} {
    dict set gaps $class [summary $class [dict get $groups $class]]
  }
}
if {[dict size $changed]} {
  set kinds {}
  dict for {class items} $changed {
    foreach record $items {
      dict incr kinds [dict get $record change]
    }
  }
  puts "hold gap: endpoints whose hold buffers or clock leaves the ECO changed, left out above:\
    [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] ", "]"
  puts $units
  foreach class $order {
    if {[dict exists $changed $class]} {
      summary $class [dict get $changed $class]
    }
  }
}

# Causes of the buffers
set margin $::env(HOLD_GAP_MARGIN)
puts "hold gap: buffered endpoints by their extracted slack less their hold buffers' delay (unbuf): under 0, under"
puts "hold gap: the margin of $margin ps, or above it (shared), each with its check skew p50 and mean hold time, and the"
puts "hold gap: endpoints without a hold buffer (bare)"
puts [format "hold gap: %-22s %6s %7s%7s  %6s%7s%7s  %6s%7s%7s  %6s  %7s%7s" class count "unbuf 10" 50 "<0" check hold \
  "<$margin" check hold shared "bare ch" hold]
foreach class $order {
  if {[dict exists $groups $class]} {
    causes $class [dict get $groups $class] $margin
  }
}

# Clock part of the gap
puts "hold gap: gap split into its clock part (the extracted check skew less the estimated one) and the rest"
puts [format "hold gap: %-22s %6s %7s%7s%7s  %7s%7s%7s" class count "clock 50" 1 99 "rest 50" 1 99]
foreach class $order {
  if {![dict exists $groups $class]} continue
  set clock {}
  set rest {}
  foreach record [dict get $groups $class] {
    if {[dict get $record clock_gap] eq "-"} continue
    lappend clock [dict get $record clock_gap]
    lappend rest [expr {[dict get $record gap] - [dict get $record clock_gap]}]
  }
  set clock [lsort -real $clock]
  set rest [lsort -real $rest]
  puts [format "hold gap: %-22s %6d %7s%7s%7s  %7s%7s%7s" $class [llength $clock] \
    [cell [percentile $clock 50]] [cell [percentile $clock 1]] [cell [percentile $clock 99]] \
    [cell [percentile $rest 50]] [cell [percentile $rest 1]] [cell [percentile $rest 99]]]
}

# Margins from the gap
if {![dict exists $gaps "scan link"]} {
  lappend failures "no scan link among the endpoints (SI fed from a flop's QN or a lockup latch)"
}
# The gap of an endpoint far above the margin decides nothing, and long paths have the largest gaps,
# so the endpoints whose estimate lies within 10 ps of the margin are also given alone.
set near [expr {$margin + 10}]
puts "hold gap: margin as the gap's p99 or p99.9 plus 10 ps, over all endpoints and over those estimated under $near ps"
puts [format "hold gap: %-22s %6s %7s%7s%7s%7s  %6s %7s%7s%7s%7s" class all p99 p99.9 m99 m99.9 near p99 p99.9 m99 m99.9]
foreach class $order {
  if {![dict exists $gaps $class]} continue
  set line [format "hold gap: %-22s" $class]
  foreach window {all near} {
    if {$window eq "all"} {
      set values [dict get $gaps $class]
    } else {
      set values {}
      foreach record [dict get $groups $class] {
        if {[dict get $record estimate] < $near} {
          lappend values [dict get $record gap]
        }
      }
      set values [lsort -real $values]
    }
    set p99 [percentile $values 99]
    set p999 [percentile $values 99.9]
    append line [format " %6d " [llength $values]] [cell $p99] [cell $p999]
    append line [cell [expr {$p99 eq "-" ? "-" : $p99 + 10}]] [cell [expr {$p999 eq "-" ? "-" : $p999 + 10}]] " "
  }
  puts [string trimright $line]
}

# Hold buffers by class
set names {}
dict for {pin record} $records {
  foreach name [split [dict get $record buffer_names] ,] {
    if {$name ne "-"} {
      dict set names [dict get $record class] $name 1
      dict set names all $name 1
    }
  }
}
puts "hold gap: hold buffers on the worst paths, by class, a shared one in each: [join [lmap class [concat $order all] {
  if {![dict exists $names $class]} continue
  format "%s %d" $class [dict size [dict get $names $class]]
}] {, }]"

# Counts
set counts {}
dict for {pin record} $records {
  dict incr counts [dict get $record mode]
}
puts [format "hold gap: %d endpoints compared (%s); without an estimate %d in func and %d in shift; %d estimate endpoints not in the final database" \
  [dict size $records] [join [lmap {mode count} $counts {format "%s %d" $mode $count}] ", "] \
  [dict get $unmatched func] [dict get $unmatched shift] $only_estimate]
puts "hold gap: $class_disagree endpoints classed differently in func and shift, func taken"
puts [format "hold gap: %d hold buffers in the estimate's database, %d in the final one" \
  [dict size $holds(estimate)] [dict size $holds(extracted)]]
if {![dict size $records]} {
  lappend failures "no endpoint matched between the two databases"
}
puts "hold gap: table $out/hold_gap.tsv"
stop
puts "hold gap: PASS"
