# Bad floorplan: calendar 0 moved from the column into the middle of the band, as the first floorplan's island was
# expect: calendar0 stands in the band between the rows

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK" && [regexp {u_calendar0} [$inst getName]]} {
    set calendar $inst
  }
}
if {![info exists calendar]} {
  error "case macro_in_band: calendar 0 not found"
}
set core_box [$block getCoreArea]
set box [$calendar getBBox]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set x [expr {(([$core_box xMin] + [$core_box xMax] - [$box getDX]) / 2 / $grid) * $grid}]
set y [expr {(([$core_box yMin] + [$core_box yMax] - [$box getDY]) / 2 / $grid) * $grid}]
$calendar setPlacementStatus PLACED
$calendar setLocation $x $y
