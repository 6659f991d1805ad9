# raton_rp3 core_clk tree

# Tree sizes and cells
set leaf_size 24
set leaf_span [dbu 350]
set branch_size 3
set branch_span [dbu 400]
set tap_span [dbu 900]
set node_span [dbu 1200]
set word_branch_size 4
set word_branch_span [dbu 500]
set word_trunk_size 3
set word_trunk_span [dbu 1000]
set node_levels 4
set tree_inverter sky130_fd_sc_hd__clkinv_16
set leaf_driver sky130_fd_sc_hd__clkbuf_16
set branch_buffer sky130_fd_sc_hd__clkbuf_8
set gate_master sky130_fd_sc_hd__sdlclkp_4

set core_mux [$block findInst u_core_clock_root.u_mux]
set core_root [[$core_mux findITerm X] getNet]
set toggle [$block findInst {u_aclk_divider.toggle$_DFF_PN0_}]
set aclk_mux [$block findInst u_aclk_divider.u_root.u_mux]
set core_box [$block getCoreArea]

# A new tree cell with an output net of its own, kept inside the core
set tree_count 0
proc new_tree_cell {master_name x y} {
  global block tree_count core_box
  set master [[ord::get_db] findMaster $master_name]
  set x [expr {min(max($x, [$core_box xMin]), [$core_box xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core_box yMin]), [$core_box yMax] - [$master getHeight])}]
  set cell [odb::dbInst_create $block $master core_tree_$tree_count]
  $cell setLocation [expr {round($x)}] [expr {round($y)}]
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block core_tree_net_$tree_count]
  $net setSigType CLOCK
  set output X
  if {[string match *clkinv* $master_name]} {
    set output Y
  } elseif {[string match *dlclkp* $master_name]} {
    set output GCLK
  }
  [$cell findITerm $output] connect $net
  incr tree_count
  return $cell
}

proc output_net {cell} {
  foreach pin {X Y GCLK} {
    set iterm [$cell findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "core tree: [$cell getName] has no output"
}

# An item is {x y iterm}
proc pin_item {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y $iterm]
}

proc centroid {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 0]}]
    set sum_y [expr {$sum_y + [lindex $item 1]}]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Split a set of items in two halves by count, across the longer side of their bounding box
proc split_half {items} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

# Halve a set of items until each part has at most size items within a half-perimeter of span
proc clusters {items size span} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $size && ($extent <= $span || [llength $items] == 1)} {
    return [list $items]
  }
  lassign [split_half $items] first second
  return [concat [clusters $first $size $span] [clusters $second $size $span]]
}

# Drive the pins of a set of items from one new cell at their centroid
proc drive {items master_name} {
  lassign [centroid $items] x y
  set cell [new_tree_cell $master_name $x $y]
  set net [output_net $cell]
  foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
  return $cell
}

proc input_pin {cell} {
  foreach pin {A CLK} {
    set iterm [$cell findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "core tree: [$cell getName] has no clock input"
}

# Sort the root's loads: clock gates, the aclk divider and every other clock pin (registers and SRAMs)
set gates {}
set ungated {}
foreach iterm [$core_root getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {$inst eq $toggle} {
    continue
  }
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend ungated [pin_item $iterm]
  }
}
puts "core tree: [llength $gates] clock gates, [llength $ungated] ungated clock pins"

# Put a leaf driver after each clock gate for every 24 of its registers within 350 um (leaves over 360 to 390 um
# reached 159 ps of clock-pin slew at tt on the tree of cts-5). A gate alone cannot drive even a 16-register
# group within the clock-pin slew limit, and it is slower than a clock buffer into more than one leaf (0.95 ns into
# three at ss), so a gate with more leaves is cloned, one clone at each further leaf, with the same enable and test enable.
# The sign-off's equivalence check proves clock gates as enables. Each gate moves to its leaf.
set branch_cells {}
set leaf_count 0
set gate_clones 0
foreach gate $gates {
  $gate swapMaster [[ord::get_db] findMaster $gate_master]
  set gate_net [output_net $gate]
  set registers {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
        error "core tree: clock gate [$iterm getName] behind clock gate [$gate getName], which the tree does not build"
      }
      lappend registers [pin_item $iterm]
    }
  }
  set clusters [clusters $registers $leaf_size $leaf_span]
  set leaf [drive [lindex $clusters 0] $leaf_driver]
  [input_pin $leaf] connect $gate_net
  $gate setLocation {*}[$leaf getLocation]
  lappend branch_cells [pin_item [$gate findITerm CLK]]
  incr leaf_count
  foreach cluster [lrange $clusters 1 end] {
    set leaf [drive $cluster $leaf_driver]
    set clone [new_tree_cell $gate_master {*}[$leaf getLocation]]
    foreach pin {GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [input_pin $leaf] connect [output_net $clone]
    lappend branch_cells [pin_item [$clone findITerm CLK]]
    incr leaf_count
    incr gate_clones
  }
}

# Put the ungated clock pins under leaf drivers too, and every three leaf drivers under a buffer in a gate's place, so
# that gated and ungated registers see the same stages. A clkbuf_4 there took 0.56 to 0.78 ns at ss into its leaves on
# route-10's placement, against about 0.43 ns for a gate into one leaf, so the buffer is a clkbuf_8.
set ungated_leaves {}
foreach cluster [clusters $ungated $leaf_size $leaf_span] {
  lappend ungated_leaves [pin_item [input_pin [drive $cluster $leaf_driver]]]
  incr leaf_count
}
set branch_buffers 0
foreach cluster [clusters $ungated_leaves $branch_size $branch_span] {
  lappend branch_cells [pin_item [input_pin [drive $cluster $branch_buffer]]]
  incr branch_buffers
}
puts "core tree: $leaf_count leaf drivers, $branch_buffers branch buffers, $gate_clones clock gate clones"

# Build the taps and the tree above them by halving the branch cells by count. Each tap sits at the centroid of its
# cells and each node midway between its two children, so that both branches of a node see equal wire. The last
# level splits each half again, four taps to a node: with two, a tap drove about 31 branch cells and up to 0.87 pF of
# wire at 0.67 ns on route-10's placement. Where a tap's cells spread over more than 900 um, or a last-level node
# has more than four taps or spreads over more than 1,200 um, the cell is doubled at that level, each copy driving the
# half of the loads around it, so that the inverter count stays the same. In the sparse corners of the tree of cts-5,
# taps over 1,000 um of cells reached 0.47 to 0.57 ns of slew at ss, and with the taps alone doubled, last-level
# nodes over five to seven taps 0.47 to 0.60 ns. Doubling the nodes of every level below the top as well gave the top
# node three children at 0.59 ns and core_clk 0.3 ns more insertion (trial cts-6d).
proc drive_within {items size span level} {
  global tree_inverter node_cells
  set inputs {}
  foreach cluster [clusters $items $size $span] {
    set cell [drive $cluster $tree_inverter]
    dict lappend node_cells $level $cell
    lappend inputs [pin_item [input_pin $cell]]
  }
  return $inputs
}

set node_cells {}
proc build_node {items level} {
  global tap_span node_span
  if {$level == 0} {
    return [drive_within $items [llength $items] $tap_span 0]
  }
  set children {}
  foreach half [split_half $items] {
    if {$level == 1} {
      foreach quarter [split_half $half] {
        lappend children {*}[build_node $quarter 0]
      }
    } else {
      lappend children {*}[build_node $half [expr {$level - 1}]]
    }
  }
  if {$level == 1} {
    return [drive_within $children 4 $node_span 1]
  }
  return [drive_within $children [llength $children] [dbu 100000] $level]
}

set top [lindex [build_node $branch_cells $node_levels] 0]

puts "core tree: [llength [dict get $node_cells 0]] taps, [expr {$node_levels + 1}] inverter levels below the trunk"

# Move the root mux beside the core_clk pin, and run the trunk from an inverter there to the top node. The two make
# an even count of inverters with the levels below. The mux is a mux2_8, since a mux2_4 took 0.44 ns at ss into the
# trunk inverter.
set pin [[lindex [[[$core_mux findITerm A0] getNet] getBTerms] 0] getBBox]
set mux_x [expr {min(max([$pin xCenter], [$core_box xMin]), [$core_box xMax] - [[$core_mux getMaster] getWidth])}]
set mux_y [expr {min(max([$pin yCenter], [$core_box yMin]), [$core_box yMax] - [[$core_mux getMaster] getHeight])}]
$core_mux swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_8]
$core_mux setLocation $mux_x $mux_y
set trunk [drive [list $top] $tree_inverter]
$trunk setLocation $mux_x [expr {$mux_y + [dbu 2.72]}]
[input_pin $trunk] connect $core_root
puts [format "core tree: root mux and trunk at (%.1f, %.1f)" [um $mux_x] [um $mux_y]]

# Clock the aclk divider from the root mux, ahead of the trunk, through a clkbuf_2, and place it, its feedback inverter
# and its root mux beside the root mux. aclk then leads core_clk, and the clock tree stage delays it to core_clk's
# mean. The aclk tree has two levels of branch buffers below its mux, so aclk must start early: clocked from the top
# node it trailed core_clk's mean by 0.61 ns at ss (trial cts-6e), and by 0.16 ns with one level (cts-5). On the root
# mux's net alone, the register's clock pin passed 159 ps of slew at tt (trial cts-6c), hence the buffer. The register
# and its mux are sized up from the cells of synthesis, which took 0.68 and 0.59 ns.
set aclk_net [output_net $aclk_mux]
foreach iterm [$aclk_net getITerms] {
  if {[$iterm isInputSignal] && [string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
    error "core tree: clock gate [[$iterm getInst] getName] on aclk, which the tree does not build"
  }
}
set aclk_x [expr {$mux_x + [dbu 20]}]
set aclk_y $mux_y
$toggle setLocation $aclk_x [expr {$aclk_y + [dbu 2.72]}]
$aclk_mux setLocation $aclk_x [expr {$aclk_y + [dbu 5.44]}]
foreach iterm [[[$toggle findITerm D] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    [$iterm getInst] setLocation $aclk_x $aclk_y
  }
}
set toggle_buffer [new_tree_cell sky130_fd_sc_hd__clkbuf_2 $aclk_x $aclk_y]
[input_pin $toggle_buffer] connect $core_root
set toggle_clock [$toggle findITerm CLK]
$toggle_clock disconnect
$toggle_clock connect [output_net $toggle_buffer]
$toggle swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdfrtp_4]
$aclk_mux swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_8]
puts [format "core tree: aclk divider on the root mux's net, placed at (%.1f, %.1f)" [um $aclk_x] [um $aclk_y]]

# Put a mux's clock pins of the given kinds under leaf drivers, the leaves under two levels of clkbuf_16 branch
# buffers, and drive the branches and the mux's other loads from a clkbuf_16, one row above the mux or at the centroid
# of its loads. A mux2_4 alone took 1.70 ns at ss into the aclk leaves and port buffer on route-9's placement. One
# clkbuf_16 into 11 to 16 leaves over 900 to 1,300 um reached 0.53 to 0.70 ns of slew at ss on the tree of cts-5, and
# into 8 to 10 branch buffers still 0.55 to 0.58 ns. Returns the pin and leaf counts.
proc drive_from_mux {mux pin_names driver_place} {
  global leaf_size leaf_span leaf_driver word_branch_size word_branch_span word_trunk_size word_trunk_span
  set net [output_net $mux]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in $pin_names} {
      lappend pins [pin_item $iterm]
    }
  }
  set leaves [clusters $pins $leaf_size $leaf_span]
  set leaf_inputs {}
  foreach cluster $leaves {
    lappend leaf_inputs [pin_item [input_pin [drive $cluster $leaf_driver]]]
  }
  set branch_inputs {}
  foreach cluster [clusters $leaf_inputs $word_branch_size $word_branch_span] {
    lappend branch_inputs [pin_item [input_pin [drive $cluster $leaf_driver]]]
  }
  foreach cluster [clusters $branch_inputs $word_trunk_size $word_trunk_span] {
    [input_pin [drive $cluster $leaf_driver]] connect $net
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [pin_item $iterm]
    }
  }
  set driver [drive $loads $leaf_driver]
  if {$driver_place eq "mux"} {
    lassign [$mux getLocation] mux_x mux_y
    $driver setLocation $mux_x [expr {$mux_y + [dbu 2.72]}]
  }
  [input_pin $driver] connect $net
  return [list [llength $pins] [llength $leaves]]
}

# Drive the aclk registers from leaves after the aclk mux, as the core_clk registers are driven after their branch
# cells, from a driver among them, because the mux stands at the south edge
lassign [drive_from_mux $aclk_mux {CLK GATE GATE_N} loads] aclk_pin_count aclk_leaf_count
puts "core tree: $aclk_pin_count aclk clock pins under $aclk_leaf_count leaf drivers"
