# SPARE MODULE

# Cells of one module from west to east, by the name that follows spare_<index>_. The tie drives
# every input of its own module, and every output is left open.
set ::spare_tie {tielo TIELOx1_ASAP7_75t_L}
set ::spare_mix {
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  xor2 XOR2x1_ASAP7_75t_L
  inv INVx1_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
  mux_ao22 AO22x1_ASAP7_75t_L
  mux_inv INVx1_ASAP7_75t_L
  flop_0 DFFHQNx1_ASAP7_75t_L
  flop_1 DFFHQNx1_ASAP7_75t_L
}
set ::spare_reach 25.0     ;# um, from any row to a module
set ::spare_grid_reach 12.5 ;# um, that the grid is built for

proc spare_masters {} {
  set masters {}
  foreach {role master} [concat $::spare_tie $::spare_mix] {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
      error "spares: no master $master in the libraries"
    }
    dict set masters $role $cell
  }
  return $masters
}

proc spare_width {} {
  set width 0
  dict for {role master} [spare_masters] {
    incr width [$master getWidth]
  }
  return $width
}

# Builds module index with its south-west corner at x y (DBU) and returns its instances. The supply
# pins are connected here, because global_connect passes over dont_touch cells.
proc spare_module {block index x y orient status} {
  set tie_role [lindex $::spare_tie 0]
  set net [odb::dbNet_create $block "spare_${index}_tie_low"]
  set insts {}
  dict for {role master} [spare_masters] {
    set inst [odb::dbInst_create $block $master "spare_${index}_$role"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    foreach mterm [$master getMTerms] {
      set type [$mterm getSigType]
      if {$type in {POWER GROUND}} {
        set supply [$block findNet [dict get {POWER VDD GROUND VSS} $type]]
        if {$supply ne "NULL"} {
          [$inst findITerm [$mterm getName]] connect $supply
        }
        continue
      }
      if {($role eq $tie_role) == ([$mterm getIoType] eq "OUTPUT")} {
        [$inst findITerm [$mterm getName]] connect $net
      }
    }
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
    incr x [$master getWidth]
    lappend insts $inst
  }
  $net setDoNotTouch 1
  return $insts
}

# A spare flop that waits for an ECO has its clock on the tie of its own module.
proc spare_tied_clock {block name} {
  if {![regexp {^(spare_\d+)_} $name -> module]} {
    return 0
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      return [expr {[$driver getName] eq "${module}_[lindex $::spare_tie 0]" &&
                    [[$driver getMaster] getName] eq [lindex $::spare_tie 1]}]
    }
  }
  return 0
}
