# Bad floorplan: calendar 1 moved to 30 um from calendar 0
# expect: calendar0 and calendar1 are 30.00 um apart, under 60

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  if {[regexp {u_calendar0} [$inst getName]]} {
    set left $inst
  } elseif {[regexp {u_calendar1} [$inst getName]]} {
    set right $inst
  }
}
if {![info exists left] || ![info exists right]} {
  error "case macro_moved: calendar macros not found"
}
$right setPlacementStatus PLACED
$right setLocation [expr {[[$left getBBox] xMax] + 30 * [$block getDbUnitsPerMicron]}] [[$right getBBox] yMin]
