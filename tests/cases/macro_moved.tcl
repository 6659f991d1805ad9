# Bad floorplan: calendar 1 moved up to 30 um below calendar 0 in the column
# expect: calendar0 and calendar1 are 30.00 um apart, under 60

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  if {[regexp {u_calendar0} [$inst getName]]} {
    set upper $inst
  } elseif {[regexp {u_calendar1} [$inst getName]]} {
    set lower $inst
  }
}
if {![info exists upper] || ![info exists lower]} {
  error "case macro_moved: calendar macros not found"
}
set height [[$lower getBBox] getDY]
$lower setPlacementStatus PLACED
$lower setLocation [[$lower getBBox] xMin] [expr {[[$upper getBBox] yMin] - 30 * [$block getDbUnitsPerMicron] - $height}]
