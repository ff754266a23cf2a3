read_db $::env(DIGEST_DB)
set block [ord::get_db_block]

# LISTING
# One line per instance: name, master, location in DBU and orientation. Placement status is left
# out, because the ECO locks and frees cells without moving them.
set lines {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {\s} $name]} {
    error "placed digest: instance name with white space: '$name'"
  }
  lassign [$inst getLocation] x y
  dict set lines $name "$name [[$inst getMaster] getName] $x $y [$inst getOrient]"
}
if {![dict size $lines]} {
  error "placed digest: no instances in $::env(DIGEST_DB)"
}

set file [open $::env(DIGEST_LISTING) w]
fconfigure $file -translation lf -encoding utf-8
foreach name [lsort -ascii [dict keys $lines]] {
  puts $file [dict get $lines $name]
}
close $file
puts "placed digest: [dict size $lines] instances listed"
