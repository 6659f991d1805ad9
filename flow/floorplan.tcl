# raton_rp3 floorplan

source [file join [file dirname [info script]] common.tcl]
stage_timer "floorplan start"

read_physical
read_views
read_verilog $::env(NETLIST)
link_design raton_rp3

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[is_macro $inst]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core for the target utilization at 1.4:1
set target_utilization 0.48
set aspect 1.4
set site_width 0.46
set row_height 2.72
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {round($aspect * $core_height / $site_width) * $site_width}]

# Keep a margin of whole sites and rows for the pins.
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area [um [$core dx]] [um [$core dy]] $die_width $die_height]

# Find the macros by role
set slices {}
set calendars {}
set route_table {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![is_macro $inst]} {
    continue
  }
  set name [plain_name $inst]
  set master [[$inst getMaster] getName]
  if {[regexp {u_slice(\d)[./]u_macro$} $name -> index] && $master == "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    dict set slices $index $inst
  } elseif {[regexp {u_calendar(\d)[./]u_macro$} $name -> index] && $master == "sky130_sram_1kbyte_1rw1r_32x256_8"} {
    dict set calendars $index $inst
  } elseif {[regexp {u_route_table[./]u_macro$} $name] && $master == "sky130_sram_1kbyte_1rw1r_8x1024_8"} {
    set route_table $inst
  } else {
    error "floorplan: macro $name ($master) has no planned place"
  }
}
if {[dict size $slices] != 5 || [dict size $calendars] != 2 || $route_table == ""} {
  error "floorplan: expected five store slices, two calendars and one route table"
}

# Place a macro on the site grid, with its top edge 0.8 um above a multiple of 6.9 um.
set site_dbu [dbu $site_width]
set top_pitch [dbu 6.9]
set top_offset [dbu 0.8]

proc snap_x {x} {
  global core_x0 site_dbu
  return [expr {$core_x0 + (($x - $core_x0) / $site_dbu) * $site_dbu}]
}

proc top_at_or_below {y} {
  global top_pitch top_offset
  return [expr {(($y - $top_offset) / $top_pitch) * $top_pitch + $top_offset}]
}

proc top_at_or_above {y} {
  global top_pitch top_offset
  return [expr {(($y - $top_offset + $top_pitch - 1) / $top_pitch) * $top_pitch + $top_offset}]
}

proc put_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-40s %-3s at (%.2f, %.2f) to (%.2f, %.2f)" [plain_name $inst] $orient \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set store_master [[dict get $slices 0] getMaster]
set store_width [$store_master getWidth]
set store_height [$store_master getHeight]
set calendar_width [[[dict get $calendars 0] getMaster] getWidth]
set calendar_height [[[dict get $calendars 0] getMaster] getHeight]
set route_height [[$route_table getMaster] getHeight]

# Strips and channels
set west_strip [dbu 80]
set east_strip [dbu 360]
set write_channel [dbu 60]
set min_spacing [dbu 60]
set island_gap [dbu 80]

# Spread the north row over what the strips leave.
set row_gap [expr {($core_x1 - $core_x0 - $west_strip - $east_strip - 3 * $store_width) / 2}]
if {$row_gap < $min_spacing} {
  error [format "floorplan: core too narrow, %.2f um between store slices" [um $row_gap]]
}
set column_x {}
for {set column 0} {$column < 3} {incr column} {
  lappend column_x [snap_x [expr {$core_x0 + $west_strip + $column * ($store_width + $row_gap)}]]
}

# North row, mirrored: write ports face the north channel, read ports face the band.
set north_top [top_at_or_below [expr {$core_y1 - $write_channel}]]
set north_bottom [expr {$north_top - $store_height}]
for {set column 0} {$column < 3} {incr column} {
  put_macro [dict get $slices $column] [lindex $column_x $column] $north_bottom MX
}

# South row: slices 3 and 4 under slices 0 and 1, the route table under slice 2
set south_top 0
foreach column {0 1 2} inst [list [dict get $slices 3] [dict get $slices 4] $route_table] {
  set height [[$inst getMaster] getHeight]
  set top [top_at_or_above [expr {$core_y0 + $write_channel + $height}]]
  put_macro $inst [lindex $column_x $column] [expr {$top - $height}] R0
  set south_top [expr {max($south_top, $top)}]
}

# Calendar island, centred in the band between the rows
set island_width [expr {2 * $calendar_width + $island_gap}]
set island_x [snap_x [expr {([lindex $column_x 0] + [lindex $column_x 2] + $store_width - $island_width) / 2}]]
set island_top [top_at_or_below [expr {($south_top + $north_bottom + $calendar_height) / 2}]]
set island_bottom [expr {$island_top - $calendar_height}]
if {$island_bottom - $south_top < $min_spacing || $north_bottom - $island_top < $min_spacing} {
  error "floorplan: core too low for the calendar island"
}
put_macro [dict get $calendars 0] $island_x $island_bottom R0
put_macro [dict get $calendars 1] [snap_x [expr {$island_x + $calendar_width + $island_gap}]] $island_bottom R0

# Check macro spacing
set macros [lsort [concat [dict values $slices] [dict values $calendars] $route_table]]
foreach first $macros {
  foreach second $macros {
    if {$first >= $second} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    if {max($dx, $dy) < $min_spacing} {
      error "floorplan: [plain_name $first] and [plain_name $second] closer than 60 um"
    }
  }
}

# Cut rows under the macros and their halos, then add taps
set halo 10
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# Keep the placer out of the channels between neighbouring macros, so that their pins stay reachable.
proc channel_blockage {left right} {
  global block
  set a [$left getBBox]
  set b [$right getBBox]
  set y0 [expr {max([$a yMin], [$b yMin])}]
  set y1 [expr {min([$a yMax], [$b yMax])}]
  set blockage [odb::dbBlockage_create $block [$a xMax] $y0 [$b xMin] $y1]
  $blockage setSoft
  puts [format "floorplan: soft blockage (%.2f, %.2f) to (%.2f, %.2f)" [um [$a xMax]] [um $y0] [um [$b xMin]] [um $y1]]
}

channel_blockage [dict get $slices 0] [dict get $slices 1]
channel_blockage [dict get $slices 1] [dict get $slices 2]
channel_blockage [dict get $slices 3] [dict get $slices 4]
channel_blockage [dict get $slices 4] $route_table
channel_blockage [dict get $calendars 0] [dict get $calendars 1]

# Pins: east edge links, west edge streams, south edge the rest, none on the north edge
proc port_names {args} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  set ordered {}
  foreach pattern $args {
    foreach name [lsort -dictionary $names] {
      if {[string match $pattern $name] && [lsearch -exact $ordered $name] < 0} {
        lappend ordered $name
      }
    }
  }
  return $ordered
}

# Spread pins evenly along one edge between two positions in um, on the layer's tracks.
proc spread_pins {names edge from to} {
  global die_width die_height
  set count [llength $names]
  if {$count == 0} {
    error "floorplan: no ports for $edge $from to $to"
  }
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set position [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      east {
        set y [expr {0.34 + round(($position - 0.34) / 0.68) * 0.68}]
        place_pin -pin_name $name -layer met3 -location [list $die_width $y] -pin_size {1.0 0.3} -force_to_die_boundary
      }
      west {
        set y [expr {0.34 + round(($position - 0.34) / 0.68) * 0.68}]
        place_pin -pin_name $name -layer met3 -location [list 0 $y] -pin_size {1.0 0.3} -force_to_die_boundary
      }
      south {
        set x [expr {0.23 + round(($position - 0.23) / 0.46) * 0.46}]
        place_pin -pin_name $name -layer met2 -location [list $x 0] -pin_size {0.28 1.0} -force_to_die_boundary
      }
    }
    incr index
  }
}

# Links 0 to 3 from north to south, each link's pins together
set edge_margin 20.0
set link_span [expr {($die_height - 2 * $edge_margin) / 4.0}]
for {set link 0} {$link < 4} {incr link} {
  set top [expr {$die_height - $edge_margin - $link * $link_span}]
  set names [port_names rx${link}_data* rx${link}_k* [format {rx_clk\[%d\]} $link] \
    [format {rx_rst_n\[%d\]} $link] tx${link}_data* tx${link}_k* [format {tx_clk\[%d\]} $link]]
  spread_pins [lreverse $names] east [expr {$top - $link_span + 5}] [expr {$top - 5}]
}

# Local streams: ingress low, egress high
set half [expr {$die_height / 2.0}]
spread_pins [port_names s_axis_*] west $edge_margin [expr {$half - 5}]
spread_pins [port_names m_axis_*] west [expr {$half + 5}] [expr {$die_height - $edge_margin}]

# South edge: test pins west, core_clk in the middle, control towards the route table, word clocks east
spread_pins [port_names scan_clk test_mode scan_en rst_n {scan_in\[[1-7]\]} scan_out*] south \
  [expr {0.05 * $die_width}] [expr {0.30 * $die_width}]
spread_pins [port_names core_clk] south [expr {0.49 * $die_width}] [expr {0.51 * $die_width}]
spread_pins [port_names aclk s_axil_* irq rp1_fcb] south \
  [expr {0.56 * $die_width}] [expr {0.80 * $die_width}]
spread_pins [port_names txref_r4 txref_r2] south [expr {0.86 * $die_width}] [expr {0.92 * $die_width}]

# Put scan_in[0] beside the word clock pins. Chain 0 begins on the TX clock muxes' falling-edge enable registers
# (scan_stitch.tcl), which leave the port half a scan_clk period, and from the west end of the edge the path to
# link 3's mux took 0.42 ns more than that in scan_shift (signoff-4).
spread_pins [port_names {scan_in\[0\]}] south [expr {0.93 * $die_width}] [expr {0.94 * $die_width}]

# Check that every signal port is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

# Report and save
set core_um2 [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "floorplan: utilization %.2f%% ((cells %.0f + macros %.0f) / core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_um2}] $cell_area $macro_area $core_um2]
write_db $stage_dir/2_1_floorplan.odb
stage_timer "floorplan done"
