set step $::env(TRUNK_BAD_STEP)
if {$step eq "export"} {
  read_db $::env(TRUNK_BAD_IN)
  write_def $::env(TRUNK_BAD_OUT)
} elseif {$step eq "import"} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(TRUNK_BAD_IN)
  write_db $::env(TRUNK_BAD_OUT)
} elseif {$step eq "virtual"} {
  # The DEF reader refuses a virtual wire, so one is appended to clock_trunk_1's wire in odb.
  read_db $::env(TRUNK_BAD_IN)
  set block [ord::get_db_block]
  set net [$block findNet clock_trunk_1]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "trunk_layers_bad: no routed clock_trunk_1 in $::env(TRUNK_BAD_IN)"
  }
  set scratch [odb::dbNet_create $block trunk_layers_bad_scratch]
  set wire [odb::dbWire_create $scratch]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set box [$net getTermBBox]
  set layer [[ord::get_db_tech] findLayer M6]
  $encoder newPath $layer ROUTED
  $encoder addPoint [$box xMin] [$box yMin]
  set junction [$encoder addPoint [expr {[$box xMin] + 640}] [$box yMin]]
  $encoder newPathVirtualWire $junction $layer ROUTED
  $encoder addPoint [expr {[$box xMin] + 1280}] [$box yMin]
  $encoder end
  [$net getWire] append $wire
  odb::dbNet_destroy $scratch
  write_db $::env(TRUNK_BAD_OUT)
  puts "trunk_layers_bad: virtual_wire: clock_trunk_1 with a virtual wire of 0.64 um on M6"
} else {
  error "trunk_layers_bad: unknown step $step"
}
