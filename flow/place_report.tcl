# raton_rp3 placement report

source [file join [file dirname [info script]] common.tcl]
stage_timer "placement report start"

load_stage $stage_dir/3_5_place_dp.odb
estimate_parasitics -placement

set block [ord::get_db_block]
set report [open $stage_dir/place_report.txt w]

proc note {line} {
  global report
  puts $line
  puts $report $line
}

note "place: timing after detailed placement, placement parasitics, both corners"
foreach row [slack_rows place:] {
  note $row
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Cell density by region, counting cells by their centres against the free area
set macros {}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
set north_bottom [$core yMax]
set south_top [$core yMin]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] == "MX"} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  } elseif {[$box yMin] - [$core yMin] < [dbu 100]} {
    set south_top [expr {max($south_top, [$box yMax])}]
  }
}
set east_end [expr {[$core xMax] - [dbu 400]}]

set regions [list \
  "north row" [list [$core xMin] $north_bottom [$core xMax] [$core yMax]] \
  "south row" [list [$core xMin] [$core yMin] [$core xMax] $south_top] \
  "band" [list [$core xMin] $south_top [$core xMax] $north_bottom] \
  "band, east 400 um" [list $east_end $south_top [$core xMax] $north_bottom] \
  "whole core" [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

note "place: cell density by region (cells and taps over the area that macros leave)"
foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  set free [expr {double($x1 - $x0) * ($y1 - $y0)}]
  foreach inst $macros {
    set macro_box [$inst getBBox]
    set free [expr {$free - [overlap $box [list [$macro_box xMin] [$macro_box yMin] [$macro_box xMax] [$macro_box yMax]]]}]
  }
  set used 0.0
  foreach inst [$block getInsts] {
    if {[is_macro $inst]} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set used [expr {$used + double([$cell getDX]) * [$cell getDY]}]
    }
  }
  note [format "place: %-14s %8.0f um2 free, %5.1f%% used" $name [expr {$free / 1e6}] [expr {100.0 * $used / $free}]]
}

# Global route for the congestion estimate, with the layer adjustments that routed a flat block with SRAMs.
# Leave out the clock nets and other nets of over 500 pins, which have no tree yet and overflow the router's edge counters (GRT-0229).
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met4 0.1
# Stop after five rounds of overflow removal: the estimate needs the map, not a finished route.
global_route -allow_congestion -congestion_iterations 5 -skip_large_fanout_nets 500 -congestion_report_file $stage_dir/place_congestion.rpt -verbose
stage_timer "global route estimate done"

close $report

# DEF for the picture
write_def $stage_dir/3_5_place_dp.def
stage_timer "placement report done"
