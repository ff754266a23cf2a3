# SCAN LINK ENDPOINTS

# SI pins of the scan flops, the endpoints of the QN-to-SI links.
proc scan_link_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    set pin [get_pins -quiet "[$inst getName]/SI"]
    if {$pin eq ""} {
      error "scan links: no timing pin [$inst getName]/SI"
    }
    lappend pins $pin
  }
  if {![llength $pins]} {
    error "scan links: no scan flops"
  }
  return $pins
}
