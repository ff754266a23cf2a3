set platform $::env(FLOW_HOME)/platforms/asap7
set pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : "hold*"}]
set tolerance_mw 0.01
set failures {}

proc finding {kind text} {
  global findings
  dict lappend findings $kind $text
}
set findings {}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc shown {line} {
  return [string range [string map {\t " "} $line] 0 80]
}

# LIBRARIES AND DATABASE
source $platform/liberty_suppressions.tcl
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {L SL} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(POWER_DB)
set block [ord::get_db_block]
puts "power groups: $::env(POWER_DB)"
puts "power groups: $::env(POWER_TABLE)"

# CLOCK NETWORK
# Followed from each clock port through every cell that is not a register or an SRAM, as in the
# clock report; the clock mux is such a cell, and test_clock_buffer hangs on the clk tree.
set clock_cells {}
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend failures "no clock port $port"
    continue
  }
  set queue [list [$bterm getNet]]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV|ICG|CKINV|HB)} [$master getName]] || ![$master isSequential] && ![$master isBlock]} {
        dict set clock_cells [plain [$inst getName]] 1
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
}

# GROUP OF EVERY INSTANCE
set groups {"clock network" "registers" "hold buffers" "SRAMs" "other logic" "fill, decaps and taps"}
set group_of {}
set master_of {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set master [$inst getMaster]
  if {[dict exists $clock_cells $name]} {
    set group "clock network"
  } elseif {[$master isBlock]} {
    set group "SRAMs"
  } elseif {[$master isSequential]} {
    set group "registers"
  } elseif {[string match $pattern $name]} {
    set group "hold buffers"
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    set group "fill, decaps and taps"
  } else {
    set group "other logic"
  }
  dict set group_of $name $group
  dict set master_of $name [$master getName]
}

# PER-INSTANCE TABLE
set number {^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$}
set sums {}
foreach group $groups {
  dict set sums $group {0 0.0 0.0 0.0 0.0}
}
set listed {}
set table [open $::env(POWER_TABLE)]
set header [gets $table]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  finding unparsed "line 1 is not the table's header: [shown $header]"
}
set line_number 1
while {[gets $table line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    finding unparsed "line $line_number has [llength $fields] fields: [shown $line]"
    continue
  }
  lassign $fields name cell internal switching leakage total
  set numeric 1
  foreach value [list $internal $switching $leakage $total] {
    if {![regexp $number $value]} {
      set numeric 0
    }
  }
  if {!$numeric} {
    finding unparsed "line $line_number has a value that is no power: [shown $line]"
    continue
  }
  # A total that is not its three parts is a line that was edited or cut.
  if {abs($total - $internal - $switching - $leakage) > 1e-6 * abs($total) + 1e-15} {
    finding unparsed "line $line_number: total $total is not the sum of its parts"
    continue
  }
  if {[dict exists $listed $name]} {
    finding twice "$name (line $line_number)"
    continue
  }
  dict set listed $name 1
  if {![dict exists $group_of $name]} {
    finding unknown "$name (line $line_number)"
    continue
  }
  if {[dict get $master_of $name] ne $cell} {
    finding cell "$name is $cell in the table and [dict get $master_of $name] in the database"
  }
  set group [dict get $group_of $name]
  lassign [dict get $sums $group] count sum_internal sum_switching sum_leakage sum_total
  dict set sums $group [list [incr count] [expr {$sum_internal + $internal * 1e3}] \
    [expr {$sum_switching + $switching * 1e3}] [expr {$sum_leakage + $leakage * 1e3}] \
    [expr {$sum_total + $total * 1e3}]]
}
close $table
if {$line_number == 1} {
  finding unparsed "no instance in the table"
}
dict for {name group} $group_of {
  if {![dict exists $listed $name]} {
    finding unlisted $name
  }
}

# SRAM ALLOWANCE
# The power figure of report.json adds the configuration's macro_mw for every SRAM to the table,
# whose SRAM rows hold only the library's power, so the allowance is taken from the same place.
set allowances {}
set section ""
set toml [open $::env(POWER_TOML)]
while {[gets $toml line] >= 0} {
  if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} continue
  if {$section eq "power" && [regexp {^\s*macro_mw} $line]} {
    if {![regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)\s*(#.*)?$} $line -> macro value]} {
      finding unparsed "$::env(POWER_TOML): $line"
      continue
    }
    dict set allowances $macro $value
  }
}
close $toml
set allowance_mw 0.0
set allowance_text {}
dict for {macro value} $allowances {
  set count [llength [lsearch -all [dict values $master_of] $macro]]
  set allowance_mw [expr {$allowance_mw + $count * $value}]
  lappend allowance_text "$count x $value mW"
}

# SIGN-OFF'S FIGURE
set file [open $::env(POWER_REPORT)]
set report [read $file]
close $file
if {![regexp {"power_mw":\s*([-0-9.eE+]+)} $report -> power_mw]} {
  lappend failures "no power_mw in $::env(POWER_REPORT)"
  set power_mw ""
}

# TABLE BY GROUP
set total {0 0.0 0.0 0.0 0.0}
foreach group $groups {
  set total [lmap sum $total value [dict get $sums $group] {expr {$sum + $value}}]
}
set grand [expr {[lindex $total 4] + $allowance_mw}]
puts [format "power groups: %-28s %9s %10s %10s %10s %10s %7s" group instances internal switching leakage "total (mW)" share]
foreach group $groups {
  lassign [dict get $sums $group] count internal switching leakage sum
  puts [format "power groups: %-28s %9d %10.3f %10.3f %10.3f %10.3f %6.1f %%" \
    $group $count $internal $switching $leakage $sum [expr {$grand > 0 ? 100.0 * $sum / $grand : 0.0}]]
}
if {[dict size $allowances]} {
  puts [format "power groups: %-28s %9s %10s %10s %10s %10.3f %6.1f %%" "SRAM allowance" - - - - \
    $allowance_mw [expr {$grand > 0 ? 100.0 * $allowance_mw / $grand : 0.0}]]
  puts "power groups: SRAM allowance is macro_mw of \[power\] in $::env(POWER_TOML), [join $allowance_text {, }]"
}
lassign $total count internal switching leakage
puts [format "power groups: %-28s %9d %10.3f %10.3f %10.3f %10.3f %6.1f %%" \
  total $count $internal $switching $leakage $grand 100.0]

if {$power_mw ne ""} {
  set difference [expr {$grand - $power_mw}]
  puts [format "power groups: report.json power_mw %.4f mW, this table %.4f mW, difference %+.4f mW" \
    $power_mw $grand $difference]
  if {abs($difference) > $tolerance_mw} {
    lappend failures [format "total %.4f mW differs from report.json's %.4f mW by more than %.2f mW" \
      $grand $power_mw $tolerance_mw]
  }
}

# VERDICT
# Each kind names its first five findings and counts the rest.
foreach {kind text} {
  unparsed "unparsed line"
  twice "instance listed twice"
  unknown "instance in the table and not in the database"
  unlisted "instance in the database and not in the table"
  cell "cell differs"
} {
  if {![dict exists $findings $kind]} continue
  set items [dict get $findings $kind]
  foreach item [lrange $items 0 4] {
    lappend failures "$text: $item"
  }
  if {[llength $items] > 5} {
    lappend failures "$text: [expr {[llength $items] - 5}] more"
  }
}
foreach failure $failures {
  puts "power groups: FAIL $failure"
}
if {[llength $failures]} {
  puts "power groups: FAIL [llength $failures] findings"
  exit 1
}
puts "power groups: DONE"
