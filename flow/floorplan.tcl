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

# Keep the outline of the RTL freeze: 48% of 2.678 mm2 of cells and macros at 1.4:1, on whole sites and rows. A
# later synthesis moves the utilization, not the outline.
set site_width 0.46
set row_height 2.72
set core_width [expr {6076 * $site_width}]
set core_height [expr {734 * $row_height}]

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

proc snap_x_up {x} {
  global core_x0 site_dbu
  return [expr {$core_x0 + (($x - $core_x0 + $site_dbu - 1) / $site_dbu) * $site_dbu}]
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

# Channels: 60 um between macros, since every macro has pins on all four sides, and the rest at the core edge
set channel [dbu 60]
set write_channel [dbu 60]
set min_spacing [dbu 60]
set north_top [top_at_or_below [expr {$core_y1 - $write_channel}]]

# Place a row of macros from a left edge, 60 um apart: the north row hangs from one top edge, and each macro of the
# south row stands on the write channel
proc put_row {insts left orient side} {
  global channel north_top core_y0 write_channel
  set x $left
  foreach inst $insts {
    set height [[$inst getMaster] getHeight]
    if {$side eq "north"} {
      set y [expr {$north_top - $height}]
    } else {
      set y [expr {[top_at_or_above [expr {$core_y0 + $write_channel + $height}]] - $height}]
    }
    put_macro $inst [snap_x_up $x] $y $orient
    set x [expr {[[$inst getBBox] xMax] + $channel}]
  }
}

set calendar0 [dict get $calendars 0]
set calendar1 [dict get $calendars 1]

# A column of the route table and both calendars on the south edge at the west end, S3 and S4 east of it, and the north
# row S0 to S2 moved east over S3 and S4, which leaves the north-west corner for the local side. The band between the
# rows is then one field from the local side to the link pins, with no macro in it.
set edge_gap [expr {($core_x1 - $core_x0 - 3 * $store_width - 3 * $channel - $calendar_width) / 2}]
set column_x [snap_x [expr {$core_x0 + $edge_gap}]]
set bottom [expr {[top_at_or_above [expr {$core_y0 + $write_channel + $route_height}]] - $route_height}]
put_macro $route_table $column_x $bottom R0
set top [top_at_or_above [expr {[[$route_table getBBox] yMax] + $channel + $calendar_height}]]
put_macro $calendar1 $column_x [expr {$top - $calendar_height}] R0
set top [top_at_or_above [expr {$top + $channel + $calendar_height}]]
put_macro $calendar0 $column_x [expr {$top - $calendar_height}] R0
set left [expr {$column_x + $calendar_width + $channel}]
put_row [list [dict get $slices 3] [dict get $slices 4]] $left R0 south
put_row [list [dict get $slices 0] [dict get $slices 1] [dict get $slices 2]] $left MX north
set neighbours [list [list [dict get $slices 0] [dict get $slices 1]] [list [dict get $slices 1] [dict get $slices 2]] \
  [list [dict get $slices 3] [dict get $slices 4]] [list $route_table [dict get $slices 3]] \
  [list $route_table $calendar1] [list $calendar1 $calendar0]]

# Check macro spacing and the core edge
set macros [lsort [concat [dict values $slices] [dict values $calendars] $route_table]]
foreach first $macros {
  set box [$first getBBox]
  if {[$box xMin] < $core_x0 || [$box xMax] > $core_x1 || [$box yMin] < $core_y0 || [$box yMax] > $core_y1} {
    error "floorplan: [plain_name $first] outside the core"
  }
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
proc channel_blockage {first second} {
  global block
  set a [$first getBBox]
  set b [$second getBBox]
  if {[$b xMin] >= [$a xMax] || [$a xMin] >= [$b xMax]} {
    set x0 [expr {min([$a xMax], [$b xMax])}]
    set x1 [expr {max([$a xMin], [$b xMin])}]
    set y0 [expr {max([$a yMin], [$b yMin])}]
    set y1 [expr {min([$a yMax], [$b yMax])}]
  } else {
    set y0 [expr {min([$a yMax], [$b yMax])}]
    set y1 [expr {max([$a yMin], [$b yMin])}]
    set x0 [expr {max([$a xMin], [$b xMin])}]
    set x1 [expr {min([$a xMax], [$b xMax])}]
  }
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
  puts [format "floorplan: soft blockage (%.2f, %.2f) to (%.2f, %.2f)" [um $x0] [um $y0] [um $x1] [um $y1]]
}

foreach pair $neighbours {
  channel_blockage {*}$pair
}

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

# Links 0 to 3 from north to south below the north row, each link's pins together
set edge_margin 20.0
set link_top [expr {[um [[[dict get $slices 0] getBBox] yMin]] - 10}]
set link_span [expr {($link_top - $edge_margin) / 4.0}]
for {set link 0} {$link < 4} {incr link} {
  set top [expr {$link_top - $link * $link_span}]
  set names [port_names rx${link}_data* rx${link}_k* [format {rx_clk\[%d\]} $link] \
    [format {rx_rst_n\[%d\]} $link] tx${link}_data* tx${link}_k* [format {tx_clk\[%d\]} $link]]
  spread_pins [lreverse $names] east [expr {$top - $link_span + 5}] [expr {$top - 5}]
}

# Local streams on the west edge above the column: ingress low, egress high
set local_from [expr {[um [[$calendar0 getBBox] yMax]] + 20}]
set local_to [expr {$die_height - 20}]
set local_middle [expr {($local_from + $local_to) / 2.0}]
spread_pins [port_names s_axis_*] west $local_from [expr {$local_middle - 5}]
spread_pins [port_names m_axis_*] west [expr {$local_middle + 5}] $local_to

# South edge: test pins west, core_clk in the middle, AXI4-Lite and control below the register file, word clocks east
spread_pins [port_names scan_clk test_mode scan_en rst_n {scan_in\[[1-7]\]} scan_out*] south \
  [expr {0.05 * $die_width}] [expr {0.30 * $die_width}]
spread_pins [port_names core_clk] south [expr {0.49 * $die_width}] [expr {0.51 * $die_width}]
spread_pins [port_names aclk s_axil_* irq rp1_fcb] south \
  [expr {0.56 * $die_width}] [expr {0.80 * $die_width}]
spread_pins [port_names txref_r4 txref_r2] south [expr {0.86 * $die_width}] [expr {0.92 * $die_width}]

# Put scan_in[0] beside the word clock pins, since chain 0 begins on the TX reference trees' registers beside the TX
# clock muxes (scan_stitch.tcl)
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
