# Unit spread of a placed database

# Usage: openroad -exit -no_init runs/floorplan-trials.tcl with DB set to a placed or routed database. Prints, for
# each unit, its cell count and the 10th to 90th percentile span of its cells in x and y (um).
read_db $::env(DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Collect cell places by unit: the first level of the hierarchy, or the first two within a link
set places {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(g_link\[\d\]\.[^.]+)\.} $name -> unit] || [regexp {^(u_[^.]+)\.} $name -> unit]} {
    lassign [$inst getLocation] x y
    dict lappend places $unit [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# Report each unit's span
puts [format "spread: %-32s %6s %16s %16s" unit cells "x 10-90%" "y 10-90%"]
foreach unit [lsort -dictionary [dict keys $places]] {
  set xs [lmap place [dict get $places $unit] {lindex $place 0}]
  set ys [lmap place [dict get $places $unit] {lindex $place 1}]
  puts [format "spread: %-32s %6d %7.0f-%-7.0f %7.0f-%-7.0f" $unit [llength $xs] \
    [percentile $xs 0.1] [percentile $xs 0.9] [percentile $ys 0.1] [percentile $ys 0.9]]
}
