# SLACK OF THE PATHS THAT THE RELEASE 1.5 ECO MADE
# One corner and one mode a session (PATHS_CORNER, PATHS_MODE), on the ECO's database (PATHS_DB)
# with sign-off's extraction (PATHS_SPEF). Each line gives the worst setup and hold slack of one
# path group, and the script fails on setup below 0 or hold below PATHS_HOLD_PS.
source $::env(AXC_ROOT)/flow/session.tcl
set mode $::env(PATHS_MODE)
axc_session $::env(PATHS_CORNER) $::env(PATHS_DB) $::env(AXC_ROOT)/constraints/axc_$mode.sdc
read_spef $::env(PATHS_SPEF)
set hold_limit $::env(PATHS_HOLD_PS)
set register spare_19_flop_0
set failures 0

# A database without the ECO's nets fails here rather than on a Tcl error.
foreach net {swap_hold_armed swap_hold_read_bit swap_hold_qn} {
  if {[get_nets -quiet $net] eq ""} {
    puts "eco paths: FAIL no net $net"
    exit 1
  }
}

proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind {*}$args -group_path_count 1]
  if {![llength $paths]} {
    error "eco paths: no path for $args"
  }
  return [get_property [lindex $paths 0] slack]
}

proc judge {name args} {
  set setup [worst max {*}$args]
  set hold [worst min {*}$args]
  set verdict ok
  if {$setup < 0.0 || $hold < $::hold_limit} {
    set verdict FAIL
    incr ::failures
  }
  puts [format "eco paths: %-46s %-4s %-5s setup %+7.1f ps  hold %+7.1f ps  %s" $name \
    $::env(PATHS_CORNER) $::mode $setup $hold $verdict]
}

# The swap condition's gated armed input to the active words.
judge "swap_armed and not SWAP_HOLD to the swap" -through [get_nets swap_hold_armed]
# SWAP_HOLD to the swap gate, the read-back and its own next state.
judge "SWAP_HOLD to its loads" -from [get_pins $register/CLK]
# The register's next state, with the scan mux in shift.
judge "next state of SWAP_HOLD" -to [get_pins $register/D]
# The read-back bit through the new term.
judge "CONTROL read-back into cross_rdata\[2\]" -through [get_nets swap_hold_read_bit]
if {$mode eq "shift"} {
  # Scan link out of the new register.
  judge "scan link out of SWAP_HOLD" -from [get_pins $register/CLK] -through [get_nets swap_hold_qn] \
    -to [get_pins -of_objects [get_nets swap_hold_qn] -filter "direction == input && name == SI"]
}
if {$failures} {
  puts "eco paths: FAIL $failures paths"
  exit 1
}
puts "eco paths: PASS"
