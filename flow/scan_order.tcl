# SCAN ORDER WITHIN THE CLOCK LEAVES

# The chains were stitched by location before the tree existed, so a link often runs from a flop to
# one clocked later. Here each run of core flops is reordered leaf by leaf: the leaves keep the
# order in which the chain first met them, and within a leaf the flops go from the latest clock
# arrival to the earliest, so that every link inside a leaf gains hold from its own skew. The first
# and last flop of each run stay, and with them the chain's ports, its lockup latches and its
# length. Sourced from flow/cts_post.tcl with propagated clocks and placement parasitics.
set ::block [ord::get_db_block]
set block $::block

proc scan_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The next element of a chain: the SI pin, lockup latch or scan_out buffer that a QN net reaches,
# also through the buffers that placement repair put on a net with many loads.
proc scan_next {inst} {
  set queue [list [[$inst findITerm QN] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [scan_load $net] {
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $load
      }
      if {[string match scan_lockup_* [$load getName]] || $load eq [$::block findInst scan_out_buffer_$::scan_chain]} {
        return $load
      }
      if {[string match BUF* [[$load getMaster] getName]]} {
        dict set ::scan_path_buffers $load 1
        lappend queue [[$load findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

# CHAINS FROM THE NETLIST
set ::scan_path_buffers {}
set chains $::env(AXC_SCAN_CHAINS)
set order {}
for {set ::scan_chain 0} {$::scan_chain < $chains} {incr ::scan_chain} {
  set buffer [$block findInst scan_in_buffer_$::scan_chain]
  if {$buffer eq "NULL"} {
    error "scan order: no scan_in_buffer_$::scan_chain"
  }
  set loads [scan_load [[$buffer findITerm Y] getNet]]
  if {[llength $loads] != 1} {
    error "scan order: scan_in\[$::scan_chain\] drives [llength $loads] pins"
  }
  set elements {}
  set inst [[lindex $loads 0] getInst]
  while {$inst ne "" && [[$inst getMaster] getName] ne [[$buffer getMaster] getName]} {
    lappend elements $inst
    if {[llength $elements] > 100000} {
      error "scan order: chain $::scan_chain does not end"
    }
    if {[is_scan_flop $inst]} {
      set inst [scan_next $inst]
    } else {
      set net [[$inst findITerm Q] getNet]
      set loads [scan_load $net]
      set inst [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
    }
  }
  if {$inst eq ""} {
    error "scan order: chain $::scan_chain breaks after [[lindex $elements end] getName]"
  }
  lappend order $elements
}

# CLOCK LEAF AND ARRIVAL OF EACH FLOP
proc leaf_of {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc clock_arrival {inst} {
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  set value [expr {$pin eq "" ? "" : [get_property $pin arrival_max_rise]}]
  if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
    error "scan order: no clock arrival at [$inst getName]/CLK"
  }
  return $value
}

# REORDER
# A run is a stretch of scan flops on one side of the lockup latches.
set moved 0
set new_order {}
foreach elements $order {
  set runs {}
  set run {}
  foreach inst $elements {
    if {[is_scan_flop $inst]} {
      lappend run $inst
    } else {
      lappend runs $run $inst
      set run {}
    }
  }
  lappend runs $run

  set chain {}
  foreach item $runs {
    if {[llength $item] == 1 && ![is_scan_flop $item]} {
      lappend chain $item
      continue
    }
    if {[llength $item] < 4} {
      lappend chain {*}$item
      continue
    }
    set inner [lrange $item 1 end-1]
    set first_seen {}
    set members {}
    set index 0
    foreach inst $inner {
      set leaf [leaf_of $inst]
      if {![dict exists $first_seen $leaf]} {
        dict set first_seen $leaf $index
      }
      dict lappend members $leaf [list $inst [clock_arrival $inst]]
      incr index
    }
    set leaves {}
    dict for {leaf position} $first_seen {
      lappend leaves [list $leaf $position]
    }
    set sorted [list [lindex $item 0]]
    foreach entry [lsort -integer -index 1 $leaves] {
      foreach flop [lsort -real -decreasing -index 1 [dict get $members [lindex $entry 0]]] {
        lappend sorted [lindex $flop 0]
      }
    }
    lappend sorted [lindex $item end]
    foreach old $item new $sorted {
      if {$old ne $new} {
        incr moved
      }
    }
    lappend chain {*}$sorted
  }
  lappend new_order $chain
}

# RESTITCH
# Every SI pin of a run's inner flops is taken off and joined to the QN net of its new predecessor.
# The first flop's SI, the latches and the scan_out buffers keep their nets.
proc qn_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_QN"]
    $iterm connect $net
  }
  return $net
}

set links 0
foreach old $order new $new_order {
  if {[llength $old] != [llength $new]} {
    error "scan order: a chain changed length"
  }
  for {set i 1} {$i < [llength $new]} {incr i} {
    set inst [lindex $new $i]
    set previous [lindex $new [expr {$i - 1}]]
    if {![is_scan_flop $inst] || ![is_scan_flop $previous]} continue
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL" && [$si getNet] eq [[$previous findITerm QN] getNet]} continue
    $si disconnect
    $si connect [qn_net $previous]
    incr links
  }
}

# Buffers that placement repair put on a QN net may be left without loads.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [dict keys $::scan_path_buffers] {
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [scan_load $output]] || [llength [$output getBTerms]]} continue
    dict unset ::scan_path_buffers $inst
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set again 1
  }
}
puts "scan order: $removed buffers left without loads removed"

# REPORT
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set same_leaf 0
set later_first 0
set total_links 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set elements [lindex $new_order $chain]
  set flops {}
  foreach inst $elements {
    if {[is_scan_flop $inst]} {
      lappend flops $inst
    }
  }
  for {set i 1} {$i < [llength $elements]} {incr i} {
    set inst [lindex $elements $i]
    set previous [lindex $elements [expr {$i - 1}]]
    if {![is_scan_flop $inst] || ![is_scan_flop $previous]} continue
    incr total_links
    if {[leaf_of $inst] eq [leaf_of $previous]} {
      incr same_leaf
    }
    if {[clock_arrival $previous] >= [clock_arrival $inst]} {
      incr later_first
    }
  }
  puts $report "chain $chain: [llength $flops] flops, scan_in\[$chain\] to scan_out\[$chain\], [expr {[llength $flops] % 2 ? "inverting" : "not inverting"}]"
  foreach inst $flops {
    puts $report [$inst getName]
  }
}
close $report
puts "scan order: $moved flops moved, $links links restitched"
puts "scan order: $total_links flop-to-flop links, $same_leaf inside one leaf, $later_first launched no earlier than captured"
