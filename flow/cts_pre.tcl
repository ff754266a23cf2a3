# SRAM CLOCK GATES

# The tree builder takes clock gates for macro sinks and delays them to match the gated subtrees, which
# clocked the SRAMs 400 ps after their stations. The gates in front of the SRAMs are taken off the
# clock here and hung on the register tree once it is built.
set block [ord::get_db_block]
set ::sram_clock_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
      lappend ::sram_clock_gates $gate
      [$gate findITerm CLK] disconnect
    }
  }
}
puts "clock tree: [llength $::sram_clock_gates] SRAM clock gates held off the tree"

# TEST CLOCK INPUT OF THE CLOCK MUX

# The tree builder also delays the mux's clk input with the clock gates, which put the ring slave
# 450 ps behind the core in test mode. That input is taken off here and hung by arrival afterwards.
set ::test_clock_inputs {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$iterm isInputSignal] && ![$master isSequential] && ![regexp {^(ICG|BUF)} [$master getName]]} {
    lappend ::test_clock_inputs $iterm
    $iterm disconnect
  }
}
puts "clock tree: [llength $::test_clock_inputs] clock mux inputs held off the tree"

source $::env(AXC_ROOT)/flow/clock_trunk.tcl
