# raton_rp3 floorplan and scan check

set failures 0

proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}

proc pass {message} {
  puts "check: pass $message"
}

foreach name {FLOORPLAN_DB PLACED_DB FLOW_CONFIG} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "check: FAIL $name is not given or not readable"
    exit 1
  }
}

# Limits
set target_utilization 48.0
set utilization_tolerance 1.0
set target_aspect 1.4
set aspect_tolerance 0.02
set min_macro_spacing 60.0
set min_edge_gap 14.0
set east_strip_limit 60.0
set chain_count 8
set chain_imbalance 0.10
set signal_layers {met1 met2 met3 met4}
set pin_layers {met2 met3}

# Flow settings: signals on met1 to met4
set config [open $::env(FLOW_CONFIG)]
set max_layer ""
foreach line [split [read $config] "\n"] {
  regexp {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> max_layer
}
close $config
if {[lsearch -exact $signal_layers $max_layer] < 0} {
  fail "MAX_ROUTING_LAYER is '$max_layer', signals must stay on met1 to met4"
} else {
  pass "MAX_ROUTING_LAYER $max_layer"
}

# Utilization and aspect at the floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set block [[$floorplan_db getChip] getBlock]
set units [$block getDbUnitsPerMicron]

proc um {value} {
  global units
  return [expr {double($value) / $units}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] == "CORE_WELLTAP"} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail [format "utilization at the floorplan %.2f%%, planned %.0f%% +/- %.0f" $utilization $target_utilization $utilization_tolerance]
} else {
  pass [format "utilization at the floorplan %.2f%%" $utilization]
}
foreach {name box} [list core $core die $die] {
  set aspect [expr {double([$box dx]) / [$box dy]}]
  if {abs($aspect - $target_aspect) > $aspect_tolerance} {
    fail [format "%s aspect %.3f, planned %.2f +/- %.2f" $name $aspect $target_aspect $aspect_tolerance]
  } else {
    pass [format "%s %.2f x %.2f um, aspect %.3f" $name [um [$box dx]] [um [$box dy]] $aspect]
  }
}
odb::dbDatabase_destroy $floorplan_db

# The placed block
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Apply a bad-input case, if one is given
if {[info exists ::env(CHECK_CASE)]} {
  puts "check: applying [file tail $::env(CHECK_CASE)]"
  source $::env(CHECK_CASE)
}

# Macros: roles, rows, orientation, grid and spacing
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set role {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {u_slice([0-4])[./]u_macro$} $name -> index]} {
    dict set role slice$index $inst
  } elseif {[regexp {u_calendar([01])[./]u_macro$} $name -> index]} {
    dict set role calendar$index $inst
  } elseif {[regexp {u_route_table[./]u_macro$} $name]} {
    dict set role route $inst
  } else {
    fail "macro $name has no planned place"
  }
}
foreach name {slice0 slice1 slice2 slice3 slice4 calendar0 calendar1 route} {
  if {![dict exists $role $name]} {
    fail "macro $name is missing"
    puts "check: FAILED with $failures failures"
    exit 1
  }
}

proc box_of {name} {
  global role
  return [[dict get $role $name] getBBox]
}

# Planned rows from west to east, and the column from south to north
set planned {
  north {slice0 slice1 slice2} MX
  south {route slice3 slice4} R0
  column {route calendar1 calendar0} R0
}
foreach {row members orient} $planned {
  set previous ""
  foreach name $members {
    set inst [dict get $role $name]
    if {[$inst getOrient] != $orient} {
      fail "$name is [$inst getOrient], planned $orient"
    }
    set box [$inst getBBox]
    if {$row eq "column"} {
      if {$previous != "" && ([$box yMin] <= [[box_of $previous] yMax] || [$box xMin] != [[box_of $previous] xMin])} {
        fail "$name does not stand above $previous in the column"
      }
    } elseif {$previous != "" && [$box xMin] <= [[box_of $previous] xMax]} {
      fail "$name is not east of $previous in the $row row"
    }
    set previous $name
  }
}

# The north row level, the south row on the south edge, and no macro in the band between them except the column
# at the west end, west of the north row, so that the band is one field from the west to the east edge
set north_low [expr {min([[box_of slice0] yMin], [[box_of slice1] yMin], [[box_of slice2] yMin])}]
set north_high [expr {max([[box_of slice0] yMin], [[box_of slice1] yMin], [[box_of slice2] yMin])}]
if {$north_low != $north_high} {
  fail "the north row is not level"
}
set south_top [expr {max([[box_of slice3] yMax], [[box_of slice4] yMax], [[box_of route] yMax])}]
foreach name {slice3 slice4 route} {
  if {[um [expr {[[box_of $name] yMin] - [$core yMin]}]] > 100} {
    fail "$name does not stand on the south edge"
  }
}
foreach name [dict keys $role] {
  set box [box_of $name]
  if {[$box yMax] > $south_top && [$box yMin] < $north_low} {
    if {$name ni {calendar0 calendar1} || [$box xMax] >= [[box_of slice0] xMin]} {
      fail "$name stands in the band between the rows"
    }
  }
}

set names [dict keys $role]
foreach name $names {
  set box [box_of $name]
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % $grid} {
      fail "$name is off the manufacturing grid"
    }
  }
  foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
      [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
    if {$gap < 0 || ($gap > 0 && [um $gap] < $min_edge_gap)} {
      fail [format "%s is %.2f um from the core edge, neither flush nor %.0f um clear" $name [um $gap] $min_edge_gap]
    }
  }
  foreach other $names {
    if {[string compare $name $other] >= 0} {
      continue
    }
    set a [box_of $name]
    set b [box_of $other]
    set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    if {[um [expr {max($dx, $dy)}]] < $min_macro_spacing} {
      fail [format "%s and %s are %.2f um apart, under %.0f" $name $other [um [expr {max($dx, $dy)}]] $min_macro_spacing]
    }
  }
}
if {$failures == 0} {
  pass "macros in their rows and column, none in the band, on their orientations and grid, at least 60 um apart"
}

# Pins: links east from north to south, streams west, the rest south, none north
set pin_failures $failures
set link_span {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[regexp {^(rx|tx)([0-3])_(data|k)\[} $name -> - link] || [regexp {^(rx_clk|rx_rst_n|tx_clk)\[([0-3])\]$} $name -> - link]} {
    set edge east
  } elseif {[regexp {^(s_axis|m_axis)_} $name]} {
    set edge west
    set link ""
  } else {
    set edge south
    set link ""
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail "port $name has no pin"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[lsearch -exact $pin_layers $layer] < 0} {
        fail "port $name is on $layer"
      }
      set side ""
      if {[$box yMax] >= [$die yMax]} {
        set side north
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      }
      if {$side != $edge} {
        fail "port $name is on the [expr {$side == "" ? "inside" : $side}] edge, planned $edge"
      }
      if {$link != ""} {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {![dict exists $link_span $link]} {
          dict set link_span $link [list $y $y]
        }
        lassign [dict get $link_span $link] low high
        dict set link_span $link [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
      }
    }
  }
}
for {set link 0} {$link < 3} {incr link} {
  set next [expr {$link + 1}]
  if {[dict exists $link_span $link] && [dict exists $link_span $next]
      && [lindex [dict get $link_span $link] 0] <= [lindex [dict get $link_span $next] 1]} {
    fail "link $link's pins are not all north of link $next's"
  }
}
if {$failures == $pin_failures} {
  pass "pins on their planned edges and layers, links 0 to 3 from north to south"
}

# Density at the east end of the band, where the link logic sits: cells and taps over the free area within 400 um of the
# east core edge, between the rows. Fill and decap cells are left out, so that the final layout is judged as the
# placement was.
set strip_x [expr {[$core xMax] - round(400 * $units)}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] == "BLOCK" || [regexp {__(fill|decap)_[0-9]+$} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x >= $strip_x && $y >= $south_top && $y < $north_low} {
    set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
  }
}
set strip_area [expr {[um [expr {[$core xMax] - $strip_x}]] * [um [expr {$north_low - $south_top}]]}]
set density [expr {100.0 * $used / $strip_area}]
if {$density > $east_strip_limit} {
  fail [format "density at the east end of the band %.1f%%, limit %.0f%%" $density $east_strip_limit]
} else {
  pass [format "density at the east end of the band %.1f%%" $density]
}

# Scan chains: follow each from scan_in through SCD, lockup latches and buffers to scan_out
proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} [[$inst getMaster] getName]]
}

proc scan_successors {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin == "SCD"} {
      lappend found [list flop $inst]
    } elseif {[regexp {__dlx[a-z]+_} $master] && $pin == "D"} {
      lappend found [list latch $inst]
    } elseif {[is_buffer $inst]} {
      foreach next [scan_successors [[$inst findITerm X] getNet]] {
        lappend found $next
      }
    }
  }
  return $found
}

# Whether a net comes from an input port, through buffers. The ECO pass's repair drives test_mode across the die
# through up to 18 repeaters (route-5), so the search goes 100 deep.
proc from_port {net port} {
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] == $port} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![is_buffer [$driver getInst]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Whether a net reaches an output port, through buffers and an AND gate whose other input is test_mode
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] == $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[is_buffer $inst]} {
      if {[reaches_port [[$inst findITerm X] getNet] $port]} {
        return 1
      }
    } elseif {[regexp {__and2_[0-9]+$} [[$inst getMaster] getName]]} {
      set other [$inst findITerm [expr {[[$iterm getMTerm] getName] == "A" ? "B" : "A"}]]
      if {[from_port [$other getNet] test_mode] && [reaches_port [[$inst findITerm X] getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {__se?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set lengths {}
set on_chain 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  if {$port_in == "NULL" || [$port_in getNet] == "NULL"} {
    fail "scan_in\[$chain\] is missing"
    continue
  }
  set net [$port_in getNet]
  set length 0
  set ended 0
  while {1} {
    if {[reaches_port $net "scan_out\[$chain\]"]} {
      set ended 1
      break
    }
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      break
    }
    lassign [lindex $next 0] kind inst
    if {$kind == "flop"} {
      incr length
      set last $inst
    }
    set net [[$inst findITerm Q] getNet]
    if {$net == "NULL"} {
      break
    }
  }
  if {!$ended} {
    if {$length == 0} {
      fail "chain $chain is not stitched"
    } else {
      fail "chain $chain breaks after $length flops"
    }
    continue
  }
  if {[regexp {[./](first_stage(\[[0-9]+\])?|stages\[0\])\$} [string map {\\ ""} [$last getName]]]} {
    fail "chain $chain ends on a synchronizer's first stage"
  }
  lappend lengths $length
  incr on_chain $length
}
if {[llength $lengths] == $chain_count} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest > (1.0 + $chain_imbalance) * $shortest} {
    fail "chains unbalanced, $shortest to $longest flops"
  } else {
    pass "$chain_count chains of $shortest to $longest flops"
  }
  if {$on_chain != $scan_flops} {
    fail "$on_chain of $scan_flops scan flops are on the chains"
  }
}

if {$failures} {
  puts "check: FAILED with $failures failures"
  exit 1
}
puts "check: PASSED"
