# Scan twin of a plain flop master, or "" when it has none.
proc scan_twin {master_name} {
  if {![regexp {^DFF([HL])QNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> edge strength vt]} {
    return ""
  }
  set twin [[ord::get_db] findMaster SDF${edge}x${strength}_ASAP7_75t_${vt}]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}
