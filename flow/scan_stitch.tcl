# raton_rp3 scan stitching by placement

source [file join [file dirname [info script]] common.tcl]
stage_timer "scan stitching start"

load_stage $stage_dir/3_3_place_gp.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Find each flop's clock tree, through clock gates and buffers, up to its root cell or port.
set root_of_net {}

proc clock_root {net} {
  global root_of_net
  set start $net
  if {[dict exists $root_of_net $start]} {
    return [dict get $root_of_net $start]
  }
  set root ""
  while {$root == ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver == ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 0} {
        error "scan: clock net [$net getName] has no driver"
      }
      set root [[lindex $bterms 0] getName]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      set root [plain_name $inst]
    }
  }
  dict set root_of_net $start $root
  return $root
}

# Falling-edge flops clock on CLK_N
proc clock_net_of {inst} {
  set pin [$inst findITerm CLK]
  if {$pin == "NULL"} {
    set pin [$inst findITerm CLK_N]
  }
  if {$pin == "NULL" || [$pin getNet] == "NULL"} {
    error "scan: [plain_name $inst] has no clock"
  }
  return [$pin getNet]
}

# Sort the scan flops into domains by clock root and edge
set domains {}
set flop_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {__se?df([a-z]+)_[0-9]+$} $master -> kind]} {
    continue
  }
  set edge [expr {[string index $kind end] == "n" ? "fall" : "rise"}]
  dict lappend domains [list $edge [clock_root [clock_net_of $inst]]] $inst
  incr flop_count
}

# Order each domain in serpentine bands of 100 um
set band [dbu 100]

proc serpentine {insts} {
  global band
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

# Drop the escapes and the flop-type suffix that synthesis leaves in register names
proc register_name {inst} {
  set name [string map {\\ ""} [$inst getName]]
  regsub {\$.*$} $name "" name
  return $name
}

# Put each synchronizer's first stage right before its second stage, so that its output feeds that one flop alone, in shift too.
proc second_stage_name {name} {
  if {[regsub {first_stage(\[[0-9]+\])?$} $name {sync_out\1} partner]} {
    return $partner
  }
  if {[regsub {stages\[0\]$} $name {stages[1]} partner]} {
    return $partner
  }
  return ""
}

proc pair_synchronizers {insts} {
  set first_of {}
  set rest {}
  foreach inst $insts {
    set partner [second_stage_name [register_name $inst]]
    if {$partner != ""} {
      dict set first_of $partner $inst
    } else {
      lappend rest $inst
    }
  }
  set ordered {}
  foreach inst $rest {
    set name [register_name $inst]
    if {[dict exists $first_of $name]} {
      lappend ordered [dict get $first_of $name]
      dict unset first_of $name
    }
    lappend ordered $inst
  }
  if {[dict size $first_of] > 0} {
    error "scan: first stages without a second stage in their domain: [dict keys $first_of]"
  }
  return $ordered
}

# Start with the trees that have falling-edge flops, the first with its rising-edge flops ahead of its falling-edge ones,
# the next the other way round, and so on. A falling-edge flop at the head of a chain leaves scan_in half a period, and
# a change of edge between two trees would let a lockup latch open on the edge at which the other tree samples.
set fall_roots [lsort [lmap key [dict keys $domains] {
  if {[lindex $key 0] ne "fall"} continue
  lindex $key 1
}]]
set keys {}
foreach root $fall_roots {
  set edges [expr {[lsearch -exact $fall_roots $root] % 2 ? {fall rise} : {rise fall}}]
  foreach edge $edges {
    if {[dict exists $domains [list $edge $root]]} {
      lappend keys [list $edge $root]
    }
  }
}
foreach key [lsort -index 1 [dict keys $domains]] {
  if {$key ni $keys} {
    lappend keys $key
  }
}

set order {}
set domain_of {}
foreach key $keys {
  puts [format "scan: domain %-4s %-45s %6d flops" {*}$key [llength [dict get $domains $key]]]
  foreach inst [pair_synchronizers [serpentine [dict get $domains $key]]] {
    lappend order $inst
    dict set domain_of $inst $key
  }
}

# Cut the order into eight chains. scan_out is timed on core_clk in the functional modes, so every chain takes one
# eighth of the other domains followed by one eighth of core_clk, and ends in core_clk. A cut moves where a part would
# end on a synchronizer's first stage.
set chain_count 8
proc first_stage {inst} {
  return [regexp {[./](first_stage(\[[0-9]+\])?|stages\[0\])$} [register_name $inst]]
}

proc cut_parts {flops count} {
  set total [llength $flops]
  set parts {}
  set start 0
  for {set part 0} {$part < $count} {incr part} {
    set remaining [expr {$total - $start}]
    set length [expr {($remaining + $count - $part - 1) / ($count - $part)}]
    set end [expr {$start + $length - 1}]
    while {$end < $total - 1 && [first_stage [lindex $flops $end]]} {
      incr end
    }
    if {$end >= $start && [first_stage [lindex $flops $end]]} {
      error "scan: part $part ends on a synchronizer's first stage"
    }
    lappend parts [lrange $flops $start $end]
    set start [expr {$end + 1}]
  }
  return $parts
}

set core_key [list rise u_core_clock_root.u_mux]
set core_order {}
set other_order {}
foreach inst $order {
  if {[dict get $domain_of $inst] eq $core_key} {
    lappend core_order $inst
  } else {
    lappend other_order $inst
  }
}
if {![llength $core_order]} {
  error "scan: no flop on the core_clk tree"
}
set chains {}
foreach other [cut_parts $other_order $chain_count] core [cut_parts $core_order $chain_count] {
  set chain [concat $other $core]
  if {[lindex [dict get $domain_of [lindex $chain 0]] 0] eq "fall"} {
    error "scan: chain [llength $chains] starts on a falling-edge flop, [plain_name [lindex $chain 0]]"
  }
  lappend chains $chain
}

# Stitch. A flop feeding another clock tree or edge goes through a lockup latch, closed while its own clock is high
# (low for a falling-edge flop). A latch between the two edges of one tree opens on the edge at which the next flop
# samples, and its gate-to-Q delay covers that flop's hold, as between any two flops of the tree.
proc output_net {inst} {
  global block
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

set latch_count 0
set lockup_master(rise) [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set lockup_master(fall) [$db findMaster sky130_fd_sc_hd__dlxtp_1]
set lockup_clock(rise) GATE_N
set lockup_clock(fall) GATE

proc lockup_latch {previous chain} {
  global block domain_of latch_count lockup_master lockup_clock
  set edge [lindex [dict get $domain_of $previous] 0]
  set latch [odb::dbInst_create $block $lockup_master($edge) "scan_lockup_${chain}_$latch_count"]
  incr latch_count
  lassign [$previous getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect [output_net $previous]
  [$latch findITerm $lockup_clock($edge)] connect [clock_net_of $previous]
  set net [odb::dbNet_create $block "scan_lockup_${chain}_${latch_count}_q"]
  [$latch findITerm Q] connect $net
  return $net
}

set test_mode_net [[$block findBTerm test_mode] getNet]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set scan_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  foreach inst $flops {
    if {$previous != ""} {
      if {[dict get $domain_of $previous] != [dict get $domain_of $inst]} {
        set scan_net [lockup_latch $previous $chain]
      } else {
        set scan_net [output_net $previous]
      }
    }
    [$inst findITerm SCD] connect $scan_net
    set previous $inst
  }

  # Drive scan_out from the last flop, through the port's own buffer where synthesis left one
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver != "" && [regexp {__buf_} [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    [$buffer findITerm A] disconnect
  } else {
    if {$driver != ""} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$chain"]
    lassign [$previous getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $port_net
  }
  # Gate the chain's end with test_mode, so that scan_out stays 0 in functional use, as the RTL ties it
  set gate [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__and2_1] "scan_out_gate_$chain"]
  lassign [$previous getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect [output_net $previous]
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm X] connect $gated
  [$buffer findITerm A] connect $gated
  puts [format "scan: chain %d, %d flops, from %s to %s" $chain [llength $flops] \
    [plain_name [lindex $flops 0]] [plain_name $previous]]
}
puts "scan: $latch_count lockup latches"

# Drive the scan enables through two levels of buffers, each at the centre of the flops or buffers it drives
proc fan_out {pins master group_size prefix} {
  global db block
  set inputs {}
  for {set first 0} {$first < [llength $pins]} {incr first $group_size} {
    set group [lrange $pins $first [expr {$first + $group_size - 1}]]
    set index [llength $inputs]
    set net [odb::dbNet_create $block "${prefix}_$index"]
    set x 0
    set y 0
    foreach pin $group {
      $pin connect $net
      lassign [[$pin getInst] getLocation] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set buffer [odb::dbInst_create $block [$db findMaster $master] "${prefix}_buffer_$index"]
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

set enable_pins [lmap inst $order {$inst findITerm SCE}]
set leaves [fan_out $enable_pins sky130_fd_sc_hd__buf_4 32 scan_enable_leaf]
set branches [fan_out $leaves sky130_fd_sc_hd__buf_8 16 scan_enable_branch]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach pin $branches {
  $pin connect $scan_enable
}
puts "scan: scan_en drives [llength $branches] branch and [llength $leaves] leaf buffers"

# Remove ties and nets left without loads
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "sky130_fd_sc_hd__conb_1"} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net != "NULL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    puts "scan: removing unused tie [plain_name $inst]"
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
global_connect

write_db $stage_dir/3_4_place_stitched.odb
stage_timer "scan stitching done"
