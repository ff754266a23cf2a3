# DEF NET ROUTING

# Net statements of the NETS section of a DEF, for the names in dict NAMES.
proc net_statements {path names} {
  set statements {}
  set handle [open $path]
  set section ""
  set name ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^(NETS|END NETS)\M} $line -> section]} continue
    if {$section ne "NETS"} continue
    if {[regexp {^\s+- (\S+)} $line -> next]} {
      set name [expr {[dict exists $names $next] ? $next : ""}]
    }
    if {$name ne ""} {
      dict append statements $name " $line"
    }
  }
  close $handle
  return $statements
}

# The routing of a net statement's tokens, from the token after ROUTED to its end.
proc routing_tokens {name tokens} {
  set start [lsearch -exact $tokens ROUTED]
  if {$start < 1 || [lindex $tokens $start-1] ne "+"} {
    error "def routing: $name has no routing"
  }
  set routing {}
  foreach token [lrange $tokens $start+1 end] {
    if {$token in {; +}} break
    lappend routing $token
  }
  return $routing
}

# Writes the routing tokens of one DEF net statement into NET's wire and returns its patches as
# {layer x1 y1 x2 y2}.
proc encode_routing {net tokens} {
  set tech [[ord::get_db] getTech]
  set block [$net getBlock]
  set rule [$net getNonDefaultRule]
  set start [lsearch -exact $tokens ROUTED]
  if {$start < 1 || [lindex $tokens $start-1] ne "+"} {
    error "def routing: [$net getName] has no routing in the scratch DEF"
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set patches {}
  set i [expr {$start + 1}]
  set new_path 1
  while {1} {
    set token [lindex $tokens $i]
    if {$token in {; +}} break
    if {$new_path || $token eq "NEW"} {
      if {$token eq "NEW"} {
        incr i
      }
      set new_path 0
      set layer [$tech findLayer [lindex $tokens $i]]
      if {$layer eq "NULL"} {
        error "def routing: [$net getName]: unknown layer [lindex $tokens $i]"
      }
      incr i
      set path_rule $rule
      if {[lindex $tokens $i] eq "TAPER"} {
        set path_rule NULL
        incr i
      } elseif {[lindex $tokens $i] eq "TAPERRULE"} {
        set path_rule [$block findNonDefaultRule [lindex $tokens $i+1]]
        incr i 2
      }
      if {$path_rule eq "NULL"} {
        $encoder newPath $layer ROUTED
      } else {
        set layer_rule [$path_rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
          error "def routing: [$net getName]: rule [$path_rule getName] has no [$layer getName]"
        }
        $encoder newPath $layer ROUTED $layer_rule
      }
      continue
    }
    if {$token eq "("} {
      lassign [lrange $tokens $i+1 $i+4] x_token y_token third fourth
      if {$x_token ne "*"} { set x $x_token }
      if {$y_token ne "*"} { set y $y_token }
      if {$third eq ")"} {
        $encoder addPoint $x $y
        incr i 4
      } elseif {$fourth eq ")"} {
        $encoder addPoint $x $y $third
        incr i 5
      } else {
        error "def routing: [$net getName]: unparsed point at token $i"
      }
    } elseif {$token eq "RECT"} {
      lassign [lrange $tokens $i+1 $i+6] open dx1 dy1 dx2 dy2 close
      if {$open ne "(" || $close ne ")"} {
        error "def routing: [$net getName]: unparsed patch at token $i"
      }
      $encoder addRect $dx1 $dy1 $dx2 $dy2
      lappend patches [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
      incr i 7
    } elseif {$token in {VIRTUAL MASK STYLE N S E W FN FS FE FW}} {
      error "def routing: [$net getName]: $token in the routing is not handled"
    } else {
      set via [$tech findVia $token]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        set via [$block findVia $token]
        if {$via eq "NULL"} {
          error "def routing: [$net getName]: via $token is neither in the technology nor in the input database"
        }
        $encoder addVia $via
      }
      set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
      incr i
    }
  }
  $encoder end
  $encoder -delete
  return $patches
}
