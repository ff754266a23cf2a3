read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

# taps, fills and decaps carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)

# CLOCK OF EVERY FLOP

# Follows the clock pin back through buffers, inverters and clock gates. A clock is live when it
# comes from a port or a logic cell (the test mode mux), tied when it reaches a tie cell or a spare
# module's tie net, and open when a net on the way has no driver.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[string match spare_*_tie_low [$net getName]]} {
      return [list tied [$net getName]]
    }
    if {[llength [$net getBTerms]]} {
      return [list live [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return [list open [$net getName]]
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      return [list tied [$driver getName]]
    } elseif {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [list live [$driver getName]]
    }
  }
  return [list open unconnected]
}

set report [open $::env(SCAN_FLOPS) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} continue
  puts $report [join [list [$inst getName] [$master getName] {*}[clock_source $clock]]]
}
close $report
