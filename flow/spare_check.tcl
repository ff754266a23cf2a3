source $::env(AXC_ROOT)/flow/spare_module.tcl
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# CELLS THAT AN ECO USED
# An ECO's table lists the spare cells that it rewired, one name first on a line. They are left out
# of the tie checks, and their modules no longer count as complete for the reach.
set used {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  set handle [open $::env(SPARE_USED)]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    set name [lindex $line 0]
    if {[$block findInst $name] eq "NULL"} {
      lappend failures "used spare $name is not in the database"
    }
    lappend used $name
  }
  close $handle
  if {![llength $used]} {
    error "spare check: no cell in $::env(SPARE_USED)"
  }
}

# MODULES BY INDEX

set modules {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(.+)$} [$inst getName] -> index role]} {
    dict set modules $index $role $inst
  }
}
if {![dict size $modules]} {
  error "spare check: no spare cells in $::env(SPARE_DB)"
}

# MIX

set expected [concat $::spare_tie $::spare_mix]
set counts {}
foreach {role master} $expected {
  dict incr counts $master 0
}
set centres {}
foreach index [lsort -integer [dict keys $modules]] {
  set cells [dict get $modules $index]
  foreach {role master} $expected {
    if {![dict exists $cells $role]} {
      lappend failures "module $index has no $role ($master)"
    } elseif {[[[dict get $cells $role] getMaster] getName] ne $master} {
      lappend failures "module $index: spare_${index}_$role is [[[dict get $cells $role] getMaster] getName], not $master"
    } else {
      dict incr counts $master
    }
  }
  foreach role [dict keys $cells] {
    if {![dict exists $expected $role]} {
      lappend failures "module $index has a cell spare_${index}_$role outside the mix"
    }
  }

  # TIES AND OPEN OUTPUTS

  # Every input of the module must be on the net of its own tie, and every output but the tie's open.
  set tie_role [lindex $::spare_tie 0]
  set complete 1
  set tie_net "NULL"
  if {[dict exists $cells $tie_role]} {
    foreach iterm [[dict get $cells $tie_role] getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie_net [$iterm getNet]
      }
    }
    if {$tie_net eq "NULL"} {
      lappend failures "module $index: the tie drives no net"
    }
  }
  dict for {role inst} $cells {
    if {![$inst isFixed]} {
      lappend failures "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[lsearch -exact $used [$inst getName]] >= 0} {
      set complete 0
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set pin "[$inst getName]/[$mterm getName]"
      if {$role eq $tie_role} continue
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$net ne "NULL"} {
          lappend failures "$pin drives net [$net getName]"
        }
      } elseif {$net eq "NULL" || $tie_net eq "NULL" || $net ne $tie_net} {
        lappend failures "$pin is not tied by spare_${index}_$tie_role"
      }
    }
  }
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      if {[lsearch -exact $used [[$iterm getInst] getName]] >= 0} {
        lappend failures "the tie of module $index still drives the used cell [[$iterm getInst] getName]"
      } elseif {![string match "spare_${index}_*" [[$iterm getInst] getName]]} {
        lappend failures "the tie of module $index also drives [[$iterm getInst] getName]"
      }
    }
    if {[llength [$tie_net getBTerms]]} {
      lappend failures "the tie of module $index drives a port"
    }
  }
  set box ""
  dict for {role inst} $cells {
    set cell_box [$inst getBBox]
    if {$box eq ""} {
      set box [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$cell_box xMin])}] [expr {min($y0, [$cell_box yMin])}] \
        [expr {max($x1, [$cell_box xMax])}] [expr {max($y1, [$cell_box yMax])}]]
    }
  }
  lassign $box x0 y0 x1 y1
  if {$complete} {
    lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }
}

# SCAN

# With every input on the module's tie and every output open, a spare can join a chain only as a scan
# flop.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    lappend failures "[$inst getName] is a scan flop"
  }
}

# REACH

# Every row must be covered along its whole length by the reach of some module's centre.
set reach [expr {$::spare_reach * $dbu}]
set far 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set spans {}
  foreach centre $centres {
    lassign $centre cx cy
    set dy [expr {abs($cy - $y)}]
    if {$dy <= $reach} {
      set half [expr {sqrt($reach ** 2 - $dy ** 2)}]
      lappend spans [list [expr {$cx - $half}] [expr {$cx + $half}]]
    }
  }
  set covered [$box xMin]
  foreach span [lsort -real -index 0 $spans] {
    if {[lindex $span 0] > $covered} break
    set covered [expr {max($covered, [lindex $span 1])}]
  }
  if {$covered < [$box xMax]} {
    incr far
    if {[llength $used]} {
      puts [format "spare check: row %s has no complete module within %.1f um from x %.3f um" [$row getName] \
        $::spare_reach [expr {double($covered) / $dbu}]]
    } elseif {$far <= 10} {
      lappend failures [format "row %s has no module within %.1f um from x %.3f um (y %.3f um)" [$row getName] \
        $::spare_reach [expr {double($covered) / $dbu}] [expr {$y / $dbu}]]
    }
  }
}
if {$far > 10 && ![llength $used]} {
  lappend failures "[expr {$far - 10}] more rows without a module in reach"
}

# VERDICT

dict for {master count} $counts {
  puts [format "spare check: %-22s %4d" $master $count]
}
foreach failure $failures {
  puts "spare check: $failure"
}
puts [format "spare check: %d modules, %d complete, %d of %d rows within %.1f um of a complete module" \
  [dict size $modules] [llength $centres] [expr {[llength [$block getRows]] - $far}] [llength [$block getRows]] \
  $::spare_reach]
if {[llength $used]} {
  puts "spare check: [llength $used] cells used by the ECO's table"
}
if {[llength $failures]} {
  puts "spare check: FAIL [llength $failures] findings"
  exit 1
}
puts "spare check: PASS"
