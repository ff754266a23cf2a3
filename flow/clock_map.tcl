# CLOCK NETWORK OF clk
# Every net from the clk port down to the register clock pins, with its depth in cells from the
# port, its driver and its loads. Written for flow/clock_image.py.
read_db $::env(CLOCK_MAP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(CLOCK_MAP_TSV) w]
puts $out "depth\tnet\tdriver\tdriver_x\tdriver_y\tload\tload_kind\tload_x\tload_y"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {($::dbu == 0) ? 0 : ([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

set pin [$block findBTerm clk]
if {$pin eq "NULL"} { error "clock map: no port clk" }
set pin_box [$pin getBBox]
set queue [list [list [$pin getNet] 0 clk [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu)}]]]
set seen {}
set nets 0
set loads 0
while {[llength $queue]} {
  lassign [lindex $queue 0] net depth driver driver_x driver_y
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  incr nets
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lassign [centre $inst] x y
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match ICG* [$master getName]]} {
      set kind gate
    } elseif {[$master isSequential]} {
      set kind register
    } else {
      set kind dummy
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { set kind cell }
      }
    }
    puts $out [join [list $depth [$net getName] $driver $driver_x $driver_y [$inst getName] $kind $x $y] \t]
    incr loads
    if {$kind in {gate cell}} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$depth + 1}] [$inst getName] $x $y]
        }
      }
    }
  }
}
close $out
puts "clock map: $nets nets, $loads loads, $::env(CLOCK_MAP_TSV)"
