# SCAN CHAINS OF A DATABASE
# Traces every chain from its scan_in buffer to its scan_out buffer and writes the chain list in the
# format of flow/scan_order.tcl (SCAN_DATABASE, SCAN_CHAINS_OUT, SCAN_CHAIN_COUNT). A spare flop
# joins a chain through its scan mux, an AO22 with the chain on A2 and the flop's D on its output.
read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]
set chains $::env(SCAN_CHAIN_COUNT)

proc fail {message} {
  error "scan chains: $message"
}

proc loads {net} {
  set pins {}
  if {$net eq "NULL"} {
    return $pins
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_chain_flop {inst} {
  return [regexp {^(SDF[HL]x|DFFHQNx)} [master_of $inst]]
}

# The chain element that a net reaches: an SI pin, a spare flop behind its scan mux, a lockup latch
# or the scan_out buffer, also through buffers on the net.
proc next_element {net end_buffer} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [loads $net] {
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || [string match scan_lockup_* [$load getName]] || $load eq $end_buffer} {
        return $load
      }
      if {[string match AO22x* [master_of $load]] && $pin eq "A2"} {
        foreach flop_pin [loads [[$load findITerm Y] getNet]] {
          if {[string match DFFHQNx* [master_of [$flop_pin getInst]]] && [[$flop_pin getMTerm] getName] eq "D"} {
            return [$flop_pin getInst]
          }
        }
      }
      if {[string match BUF* [master_of $load]] && ![string match spare_* [$load getName]]} {
        lappend queue [[$load findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc output_net {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  fail "[$inst getName] has no Q or QN"
}

set report [open $::env(SCAN_CHAINS_OUT) w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set start [$block findInst scan_in_buffer_$chain]
  set end [$block findInst scan_out_buffer_$chain]
  if {$start eq "NULL" || $end eq "NULL"} {
    fail "chain $chain has no scan_in or scan_out buffer"
  }
  set flops {}
  set steps 0
  set inst [next_element [[$start findITerm Y] getNet] $end]
  while {$inst ne $end} {
    if {$inst eq ""} {
      fail "chain $chain breaks after [llength $flops] flops"
    }
    if {[incr steps] > 100000} {
      fail "chain $chain does not end"
    }
    if {[is_chain_flop $inst]} {
      lappend flops $inst
    }
    set inst [next_element [output_net $inst] $end]
  }
  set polarity [expr {[llength $flops] % 2 ? "inverting" : "not inverting"}]
  puts $report "chain $chain: [llength $flops] flops, scan_in\[$chain\] to scan_out\[$chain\], $polarity"
  foreach flop $flops {
    puts $report [$flop getName]
  }
  puts "scan chains: chain $chain, [llength $flops] flops, $polarity"
}
close $report
