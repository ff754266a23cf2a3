# RELEASE 1.5 FUNCTIONAL ECO: CONTROL.SWAP_HOLD FROM SPARE CELLS
#
# Reads release 1.4's final database (ECO_IN), its chain list (ECO_CHAINS) and the table of used
# spares (ECO_SPARES), rewires spare cells into the new register, its scan mux, the CONTROL
# read-back and the predictor's swap gate, and writes the database (ECO_OUT), the list of changed
# nets (ECO_NETS) and the new register's chain link (ECO_LINK). Every cell stays where it is. Nets,
# pins and registers are found from the registers of release 1.4's netlist and checked against the
# function they must have, so a netlist that differs stops the script.
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changed {}

proc fail {message} {
  error "eco swap_hold: $message"
}

proc register {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no register $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  fail "net [$net getName] has no driving cell"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc loads_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc expect_master {inst pattern what} {
  if {![string match $pattern [master_of $inst]]} {
    fail "$what is [$inst getName] ([master_of $inst]), not $pattern"
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance_um {a b} {
  lassign [centre $a] xa ya
  lassign [centre $b] xb yb
  return [expr {(abs($xa - $xb) + abs($ya - $yb)) / $::dbu}]
}

proc mark {net} {
  if {[lsearch -exact $::changed [$net getName]] < 0} {
    lappend ::changed [$net getName]
  }
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    mark $old
    $iterm disconnect
  }
  $iterm connect $net
  mark $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    fail "net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

# SPARE CELLS
# The modules are named by flow/spares.tcl, which places them by a fixed grid, so their names are the
# same in every build of release 1.4. Their choice is derived in the physical design notes.
set hold_module spare_19
set mux_module spare_20
set gate_module spare_17

proc spare {module role} {
  set inst [$::block findInst ${module}_$role]
  if {$inst eq "NULL"} {
    fail "no spare cell ${module}_$role"
  }
  set tie [$::block findNet ${module}_tie_low]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
      fail "spare cell ${module}_$role is in use already"
    }
  }
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  lappend ::used [$inst getName]
  return $inst
}
set used {}

set hold [spare $hold_module flop_0]
set scan_mux [spare $hold_module mux_ao22]
set scan_enable_inverter [spare $hold_module mux_inv]
set read_select [spare $hold_module nor2]
set read_low_selects [spare $hold_module nand2]
set hold_mux [spare $mux_module mux_ao22]
set write_inverter [spare $mux_module inv]
set reset_gate [spare $mux_module nor2]
set read_term [spare $mux_module nand2]
set read_gate [spare $mux_module oai21]
set read_inverter [spare $mux_module mux_inv]
set swap_nand [spare $gate_module nand2]
set swap_inverter [spare $gate_module inv]

# The cells must be those of the ECO's table, which the spare check reads.
set table {}
set handle [open $::env(ECO_SPARES)]
while {[gets $handle line] >= 0} {
  if {![regexp {^\s*(#|$)} $line]} {
    lappend table [lindex $line 0]
  }
}
close $handle
if {[lsort $table] ne [lsort $used]} {
  fail "the cells used differ from $::env(ECO_SPARES)"
}

# REGISTERS OF RELEASE 1.4
set override [register {csr.override$_SDFFE_PP0P_}]
set wdata_2 [register {csr.csr_wdata\[2\]$_DFFE_PP_}]
set select_control [register {csr.select_control$_DFFE_PP_}]
set select_status [register {csr.select_status$_DFFE_PP_}]
set select_cycles [register {csr.select_cycles$_DFFE_PP_}]
set select_swaps [register {csr.select_swaps$_DFFE_PP_}]
set rdata_2 [register {csr.cross_rdata\[2\]$_SDFFCE_PP0P_}]
set swap_armed [register {update_ctrl.swap_armed$_SDFFE_PP0P_}]
set swap_done [register {predictor.swap_done$_SDFF_PP0_}]

# CONTROL WRITE ENABLE AND CORE RESET
# OVERRIDE's next state is NOR2(reset, OA21(QN, write, keep)), with write the enable of a CONTROL
# write and keep low only for a write of a 1. The new register takes the same enable and reset.
set override_next [driver [pin_net $override D]]
expect_master $override_next NOR2x* "the gate of OVERRIDE's next state"
set override_mux ""
foreach pin {A B} {
  set net [pin_net $override_next $pin]
  set inst [driver $net]
  if {[string match OA21x* [master_of $inst]] && [pin_net $inst A1] eq [pin_net $override QN]} {
    set override_mux $inst
  } else {
    set reset $net
  }
}
if {$override_mux eq ""} {
  fail "OVERRIDE's next state has no OA21 on its own QN"
}
set write_enable [pin_net $override_mux A2]
set enable_driver [driver $write_enable]
set select_control_qn [pin_net $select_control QN]
if {[lsearch -exact [lmap iterm [$enable_driver getITerms] {$iterm getNet}] $select_control_qn] < 0} {
  fail "the CONTROL write enable [$write_enable getName] does not come from select_control"
}
if {[llength [$reset getITerms]] < 8} {
  fail "[$reset getName] is not a branch of the core reset"
}
set wdata_2_qn [pin_net $wdata_2 QN]

# READ-BACK OF CONTROL BIT 2
# In the read data, a later select takes over from an earlier one, and bit 2 had no term below
# STATUS. Its value runs, inverted, through an OA222 for STATUS, UPDATE_CYCLES and SWAP_COUNT, an
# AO221 for CAPTURE_ROW and SHADOW, an AO32 for ACTIVE and a NAND2 with the readback state into
# cross_rdata[2]'s AO32. The new term, select_control and SWAP_HOLD with none of the three selects
# of the OA222 set, is taken out of the OA222's output, which is 1 whenever none of them is set, so
# the later selects and the readback state still take over exactly as before.
set rdata_gate [driver [pin_net $rdata_2 D]]
expect_master $rdata_gate AO32x* "the gate of cross_rdata\[2\]'s next state"
set readback_nand [driver [pin_net $rdata_gate A3]]
expect_master $readback_nand NAND2x* "the readback state's gate of cross_rdata\[2\]"
set active_stage ""
foreach pin {A B} {
  set inst [driver [pin_net $readback_nand $pin]]
  if {[string match AO32x* [master_of $inst]]} {
    set active_stage $inst
  }
}
if {$active_stage eq ""} {
  fail "no AO32 for ACTIVE behind cross_rdata\[2\]'s readback gate"
}
set row_stage [driver [pin_net $active_stage B1]]
expect_master $row_stage AO221x* "the CAPTURE_ROW and SHADOW stage of read bit 2"
set low_stage_pin [$row_stage findITerm B1]
set low_stage [driver [$low_stage_pin getNet]]
expect_master $low_stage OA222x* "the STATUS, UPDATE_CYCLES and SWAP_COUNT stage of read bit 2"
set status_qn [pin_net $select_status QN]
set cycles_qn [pin_net $select_cycles QN]
set swaps_qn [pin_net $select_swaps QN]
set status_or [driver [pin_net $low_stage C1]]
if {![string match OR3x* [master_of $status_or]] || [pin_net $status_or A] ne $status_qn} {
  fail "the OA222 of read bit 2 does not take select_status on its C1"
}
set low_read_old [$low_stage_pin getNet]
if {[llength [$low_read_old getITerms]] != 2} {
  fail "the OA222 of read bit 2 drives more than the CAPTURE_ROW and SHADOW stage"
}

# SWAP CONDITION IN THE PREDICTOR
# swap_armed reaches the predictor through an inverter of its QN, and swap_take is the gate on that
# net in the fan-in of swap_done. The hold gates swap_armed there.
set armed [pin_net $swap_armed QN]
set armed_true ""
foreach iterm [$armed getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match INVx* [master_of $inst]]} {
    set armed_true [pin_net $inst Y]
  }
}
if {$armed_true eq ""} {
  fail "swap_armed has no inverter on its QN"
}
proc fan_in {net depth} {
  set cells {}
  if {$depth == 0} {
    return $cells
  }
  set inst [driver $net]
  if {[[$inst getMaster] isSequential]} {
    return $cells
  }
  lappend cells $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend cells {*}[fan_in [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $cells
}
set swap_cone [fan_in [pin_net $swap_done D] 4]
set swap_pins {}
foreach iterm [$armed_true getITerms] {
  if {[$iterm isInputSignal] && [lsearch -exact $swap_cone [$iterm getInst]] >= 0} {
    lappend swap_pins $iterm
  }
}
if {[llength $swap_pins] != 1} {
  fail "[llength $swap_pins] loads of swap_armed in swap_done's fan-in, one expected"
}
set swap_take_pin [lindex $swap_pins 0]
set swap_take [$swap_take_pin getInst]

# CLOCK
# The new register takes the leaf net of the ungated clk with the sink nearest its spare flop, as
# the CONTROL registers do. Those leaves are the ones below the trunk's region taps.
set clock ""
set best 1e9
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_clock_region_* [$net getName]]} continue
  foreach iterm [loads_of $net] {
    set cost [distance_um $hold [$iterm getInst]]
    if {$cost < $best} {
      set best $cost
      set clock $net
    }
  }
}
if {$clock eq ""} {
  fail "no leaf net of clk"
}

# SCAN LINK
# The new register goes into the flop-to-flop link on its own leaf that is nearest its spare flop.
# Links into or out of a synchronizer are left alone.
proc chain_links {file} {
  set links {}
  set previous ""
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+):} $line -> chain]} {
      set previous ""
      continue
    }
    set inst [register $line]
    if {$previous ne ""} {
      lappend links [list $chain $previous $inst]
    }
    set previous $inst
  }
  close $handle
  return $links
}
set link ""
set best 1e9
foreach item [chain_links $::env(ECO_CHAINS)] {
  lassign $item chain from to
  if {[regexp {sync|ring_reset|first_stage} "[$from getName] [$to getName]"]} continue
  if {[pin_net $to CLK] ne $clock || [pin_net $from CLK] ne $clock} continue
  if {[pin_net $to SI] ne [pin_net $from QN]} continue
  set cost [expr {[distance_um $hold $from] + [distance_um $hold $to]}]
  if {$cost < $best} {
    set best $cost
    set link $item
  }
}
if {$link eq ""} {
  fail "no scan link for the new register"
}
lassign $link link_chain link_from link_to
set scan_in [pin_net $link_from QN]
set scan_enable [pin_net $link_to SE]

# NEW NETS
set hold_qn [new_net swap_hold_qn]
set hold_d [new_net swap_hold_d]
set hold_next [new_net swap_hold_next]
set hold_mux_out [new_net swap_hold_mux]
set write_enable_n [new_net swap_hold_write_n]
set scan_enable_n [new_net swap_hold_scan_enable_n]
set read_selected [new_net swap_hold_read_select]
set read_low_selects_n [new_net swap_hold_read_low_n]
set read_term_n [new_net swap_hold_read_term_n]
set low_read_n [new_net swap_hold_read_bit_n]
set low_read [new_net swap_hold_read_bit]
set swap_gate_n [new_net swap_hold_armed_n]
set swap_gate [new_net swap_hold_armed]

# REGISTER
# QN holds ~SWAP_HOLD. Next state: NOR2(reset, AO22(write, ~wdata[2], ~write, QN)).
join_pin $hold CLK $clock
join_pin $hold QN $hold_qn
join_pin $write_inverter A $write_enable
join_pin $write_inverter Y $write_enable_n
join_pin $hold_mux A1 $write_enable
join_pin $hold_mux A2 $wdata_2_qn
join_pin $hold_mux B1 $write_enable_n
join_pin $hold_mux B2 $hold_qn
join_pin $hold_mux Y $hold_mux_out
join_pin $reset_gate A $reset
join_pin $reset_gate B $hold_mux_out
join_pin $reset_gate Y $hold_next

# SCAN MUX AND LINK
join_pin $scan_enable_inverter A $scan_enable
join_pin $scan_enable_inverter Y $scan_enable_n
join_pin $scan_mux A1 $scan_enable
join_pin $scan_mux A2 $scan_in
join_pin $scan_mux B1 $scan_enable_n
join_pin $scan_mux B2 $hold_next
join_pin $scan_mux Y $hold_d
join_pin $hold D $hold_d
join_pin $link_to SI $hold_qn

# READ-BACK
# OA222 output and not (select_control, SWAP_HOLD, and none of status, cycles and swaps selected):
# OAI21(NAND2(select_control and SWAP_HOLD, ~select_swaps), NAND2(~select_status, ~select_cycles),
# OA222 output), inverted.
join_pin $read_select A $select_control_qn
join_pin $read_select B $hold_qn
join_pin $read_select Y $read_selected
join_pin $read_low_selects A $status_qn
join_pin $read_low_selects B $cycles_qn
join_pin $read_low_selects Y $read_low_selects_n
join_pin $read_term A $read_selected
join_pin $read_term B $swaps_qn
join_pin $read_term Y $read_term_n
join_pin $read_gate A1 $read_term_n
join_pin $read_gate A2 $read_low_selects_n
join_pin $read_gate B $low_read_old
join_pin $read_gate Y $low_read_n
join_pin $read_inverter A $low_read_n
join_pin $read_inverter Y $low_read
join_pin $row_stage B1 $low_read

# SWAP GATE
# swap_take's armed input becomes swap_armed and not SWAP_HOLD.
join_pin $swap_nand A $armed_true
join_pin $swap_nand B $hold_qn
join_pin $swap_nand Y $swap_gate_n
join_pin $swap_inverter A $swap_gate_n
join_pin $swap_inverter Y $swap_gate
join_pin $swap_take [[$swap_take_pin getMTerm] getName] $swap_gate

# The tie nets of the three modules lost pins, so they are changed nets too.
foreach module [list $hold_module $mux_module $gate_module] {
  mark [$block findNet ${module}_tie_low]
}

# REPORT
puts "eco swap_hold: register [$hold getName] on [$clock getName], chain $link_chain between [$link_from getName] and [$link_to getName]"
puts "eco swap_hold: write enable [$write_enable getName], reset [$reset getName], swap_take gate [$swap_take getName] ([master_of $swap_take]) pin [[$swap_take_pin getMTerm] getName]"
puts "eco swap_hold: [llength $used] spare cells used: $used"
foreach name $used {
  set inst [$block findInst $name]
  puts [format "eco swap_hold:   %-24s %-22s %.1f um from the register" $name [master_of $inst] [distance_um $inst $hold]]
}
puts "eco swap_hold: [llength $changed] changed nets"

set handle [open $::env(ECO_NETS) w]
puts $handle [join [lsort $changed] \n]
close $handle
set handle [open $::env(ECO_LINK) w]
puts $handle "$link_chain [$link_from getName] [$hold getName] [$link_to getName]"
close $handle
write_db $::env(ECO_OUT)
