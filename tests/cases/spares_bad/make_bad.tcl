read_db $::env(SPARE_GOOD)
set block [ord::get_db_block]

# The spares and their tie nets are dont_touch, which odb enforces on every edit.
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}

switch $::env(SPARE_BAD) {
  missing_master {
    set inst [$block findInst spare_5_xor2]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  empty_channel {
    # The modules between the two macros of pair 3
    set edges {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match {bank\\\[3\\\]*} [$inst getName]]} {
        lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
      }
    }
    set edges [lsort -integer $edges]
    set removed 0
    foreach inst [$block getInsts] {
      set x [[$inst getBBox] xMin]
      if {[string match spare_* [$inst getName]] && $x > [lindex $edges 1] && $x < [lindex $edges 2]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts "spares bad: $removed cells removed from the channel of pair 3"
  }
}
write_db $::env(SPARE_BAD_DB)
