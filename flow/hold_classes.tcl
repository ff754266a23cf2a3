# HOLD BUFFERS BY PATH CLASS
#
# Environment: HOLD_DB (a database, or a Verilog netlist linked as axc), AXC_ROOT, FLOW_HOME, and
# optionally HOLD_PATTERN (instance names of hold buffers, default hold*).
set platform $::env(FLOW_HOME)/platforms/asap7
set pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : "hold*"}]
set failures {}

# LIBRARIES AND DESIGN
source $platform/liberty_suppressions.tcl
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {L SL} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
if {[file extension $::env(HOLD_DB)] eq ".v"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeram_256x64.lef
  read_verilog $::env(HOLD_DB)
  link_design axc
} else {
  read_db $::env(HOLD_DB)
}
set block [ord::get_db_block]
puts "hold classes: $::env(HOLD_DB)"

proc plain {name} {
  return [string map {\\ {}} $name]
}

# CLOCK DOMAIN OF A FLOP
# The domain is the port or the cell (the clock mux) that the clock comes from, through buffers,
# inverters and clock gates.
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

# ENDPOINTS OF A HOLD BUFFER
# Forward through combinational cells to the first register, macro or port.
proc endpoints_of {buffer} {
  set found {}
  set queue [list [$buffer findITerm Y]]
  set seen {}
  while {[llength $queue] && [dict size $seen] < 2000} {
    set output [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$output getNet]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] ""]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        lappend found [list $inst [[$iterm getMTerm] getName] $iterm]
      } else {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend queue $out
          }
        }
      }
    }
  }
  return $found
}

proc starts_of {inst pin} {
  global starts_memo
  set key "$inst/$pin"
  if {![dict exists $starts_memo $key]} {
    set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
    if {$sta_pin eq ""} {
      error "hold classes: no timing pin [$inst getName]/$pin"
    }
    set starts {}
    foreach start [sta::get_fanin -to $sta_pin -startpoints_only -flat] {
      if {[get_property $start is_port]} continue
      lappend starts [sta::sta_to_db_inst [get_cells -of_objects $start]]
    }
    dict set starts_memo $key $starts
  }
  return [dict get $starts_memo $key]
}
set starts_memo {}

proc is_station {inst} {
  return [regexp {bank\[\d+\]\.pair\.(request|return)_out_} [plain [$inst getName]]]
}

proc pair_of {inst} {
  if {[regexp {bank\[(\d+)\]} [plain [$inst getName]] -> pair]} {
    return $pair
  }
  return "-"
}

# CLASSES
# Taken in this order, the first that fits: scan shift (SI or SE of a flop), SRAM inputs (a macro
# pin), crossings (a start and end in different clock domains), stations (a request or return station
# flop at the end), loop (a register that feeds itself), other.
set classes {"SRAM inputs" "stations" "scan shift" "loop" "crossings" "other"}
set counts {}
foreach class $classes {
  dict set counts $class 0
}
set by_pair {}
set macros 0
set station_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  } elseif {[[$inst getMaster] isSequential] && [is_station $inst]} {
    incr station_flops
  }
}
if {!$macros} {
  lappend failures "no macro in the design, so no SRAM input can be told"
}
if {!$station_flops} {
  lappend failures "no request or return station flop matches bank\[j\].pair.(request|return)_out_*"
}

set buffers {}
foreach inst [$block getInsts] {
  if {[string match $pattern [$inst getName]]} {
    lappend buffers $inst
  }
}
if {![llength $buffers]} {
  lappend failures "no instance matches $pattern"
}

set unclassified 0
foreach buffer $buffers {
  if {[$buffer findITerm Y] eq "NULL"} {
    incr unclassified
    if {$unclassified <= 5} {
      lappend failures "[$buffer getName] ([[$buffer getMaster] getName]) is no buffer"
    }
    continue
  }
  set endpoints [endpoints_of $buffer]
  if {![llength $endpoints]} {
    incr unclassified
    if {$unclassified <= 5} {
      lappend failures "[$buffer getName] reaches no register, macro or port"
    }
    continue
  }
  set kinds {}
  foreach endpoint $endpoints {
    lassign $endpoint inst pin iterm
    if {$inst eq "port"} {
      dict set kinds other 1
    } elseif {[[$inst getMaster] isBlock]} {
      dict set kinds "SRAM inputs" 1
      dict set kinds pair [pair_of $inst]
    } elseif {$pin in {SI SE}} {
      dict set kinds "scan shift" 1
    } else {
      set starts [starts_of $inst $pin]
      set crossing 0
      foreach start $starts {
        if {[[$start getMaster] isSequential] && ![[$start getMaster] isBlock] && [domain_of $start] ne [domain_of $inst]} {
          set crossing 1
        }
      }
      if {$crossing} {
        dict set kinds crossings 1
      } elseif {[is_station $inst]} {
        dict set kinds stations 1
      } elseif {$inst in $starts} {
        dict set kinds loop 1
      } else {
        dict set kinds other 1
      }
    }
  }
  foreach class {"scan shift" "SRAM inputs" "crossings" "stations" "loop" "other"} {
    if {[dict exists $kinds $class]} {
      dict incr counts $class
      if {$class eq "SRAM inputs"} {
        dict incr by_pair [dict get $kinds pair]
      }
      break
    }
  }
}
if {$unclassified > 5} {
  lappend failures "[expr {$unclassified - 5}] more hold buffers not classified"
}

# REPORT
puts [format "hold classes: %d hold buffers (%s) in %d instances" [llength $buffers] $pattern [llength [$block getInsts]]]
foreach class $classes {
  puts [format "hold classes: %-12s %6d" $class [dict get $counts $class]]
}
foreach pair [lsort -dictionary [dict keys $by_pair]] {
  puts [format "hold classes: SRAM inputs of pair %s %6d" $pair [dict get $by_pair $pair]]
}
foreach failure $failures {
  puts "hold classes: FAIL $failure"
}
if {[llength $failures]} {
  puts "hold classes: FAIL [llength $failures] findings"
  exit 1
}
puts "hold classes: PASS"
