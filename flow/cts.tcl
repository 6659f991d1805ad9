# raton_rp3 clock tree

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] repair.tcl]
stage_timer "clock tree start"

load_stage $stage_dir/3_5_place_dp.odb

set block [ord::get_db_block]

set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc clock_table {label} {
  foreach row [latency_rows [format "cts: %-10s" $label]] {
    puts $row
  }
}

proc slack_table {label} {
  foreach row [slack_rows [format "cts: %-10s" $label]] {
    puts $row
  }
}

# Take the SRAM clock pins off the tree, so that the builder makes no macro tree for them
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![is_macro $inst]} {
    continue
  }
  foreach pin_name {clk0 clk1} {
    set iterm [$inst findITerm $pin_name]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins held back"

# Build the trees
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
stage_timer "trees built"

# Put a chain of buffers after a clock net's driver, or ahead of one clock pin
set delay_index 0
proc new_delay_cell {master_name x y} {
  global block delay_index
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clock_delay_$delay_index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set output [odb::dbNet_create $block clock_delay_net_$delay_index]
  $output setSigType CLOCK
  [$cell findITerm X] connect $output
  incr delay_index
  return $cell
}

proc insert_after {net count master_name x y} {
  for {set index 0} {$index < $count} {incr index} {
    set cell [new_delay_cell $master_name $x $y]
    set output [[$cell findITerm X] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $output
    }
    [$cell findITerm A] connect $net
    set net $output
  }
}

proc insert_before {iterm count master_name} {
  lassign [[$iterm getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set cell [new_delay_cell $master_name $x $y]
    set net [$iterm getNet]
    $iterm disconnect
    [$cell findITerm A] connect $net
    $iterm connect [[$cell findITerm X] getNet]
  }
}

# Move each port clock's root mux beside its pin, and drive its tree from a buffer there. The placer left the
# core_clk mux in the middle of the die, where the port net alone cost 0.6 ns. The tree builder puts cells back
# where it found them, so this is done after it.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![string match *root.u_mux [$inst getName]]} {
    continue
  }
  set bterms [[[$inst findITerm A0] getNet] getBTerms]
  if {[llength $bterms] != 1} {
    continue
  }
  set pin [[lindex $bterms 0] getBBox]
  set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  insert_after [[$inst findITerm X] getNet] 1 sky130_fd_sc_hd__clkbuf_16 $x $y
  puts [format "cts: %s moved beside its pin (%.1f, %.1f)" [$inst getName] [um $x] [um $y]]
}

# Follow a clock net through the tree's buffers to the register clock pins and the clock gates below it
proc tree_sinks {root_net} {
  set registers {}
  set gates {}
  set nets [list $root_net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *clkbuf* $master] || [string match *dlybuf* $master]} {
        # skip the tree's dummy loads, whose outputs are open
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match *dlclkp* $master]} {
        lappend gates $inst
      } elseif {[$inst findITerm Q] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
  }
  return [list $registers $gates]
}

# Hang each SRAM clock pin on the clock net of the nearest ungated core_clk register
set core_root [[[$block findInst u_core_clock_root.u_mux] findITerm X] getNet]
lassign [tree_sinks $core_root] ungated clock_gates
puts "cts: [llength $ungated] ungated core_clk registers, [llength $clock_gates] clock gates"
set register_clocks {}
foreach iterm $ungated {
  lassign [$iterm getAvgXY] found x y
  lappend register_clocks [list $x $y [$iterm getNet]]
}

foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach register $register_clocks {
    lassign $register x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, next to a register %.0f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [um $best_distance]]
}

# Clock the aclk divider at the core_clk root, with its mux beside it and a buffer to drive the aclk tree. aclk
# exchanges data with core_clk every cycle, and its tree must start early enough to end among the core_clk leaves.
set core_mux [$block findInst u_core_clock_root.u_mux]
lassign [$core_mux getLocation] root_x root_y
set toggle [$block findInst {u_aclk_divider.toggle$_DFF_PN0_}]
set aclk_mux [$block findInst u_aclk_divider.u_root.u_mux]
$toggle setLocation $root_x [expr {$root_y + [dbu 2.72]}]
$aclk_mux setLocation $root_x [expr {$root_y + [dbu 5.44]}]
set toggle_clock [$toggle findITerm CLK]
$toggle_clock disconnect
$toggle_clock connect $core_root
insert_after [[$aclk_mux findITerm X] getNet] 1 sky130_fd_sc_hd__clkbuf_16 $root_x [expr {$root_y + [dbu 5.44]}]
puts "cts: aclk divider clocked from [$core_root getName]"

# Give the divider register's scan successor a buffered branch of its own. The register now runs about 6 ns ahead of
# the core_clk leaves, so hold repair must add that much delay on its scan path, which it cannot do on the net that
# also drives the aclk mux.
set toggle_net [[$toggle findITerm Q] getNet]
set scan_loads {}
foreach iterm [$toggle_net getITerms] {
  set pin [[$iterm getMTerm] getName]
  set master [[[$iterm getInst] getMaster] getName]
  if {[$iterm isInputSignal] && ($pin eq "SCD" || ($pin eq "D" && [string match *dlxt* $master]))} {
    lappend scan_loads $iterm
  }
}
if {[llength $scan_loads]} {
  set scan_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] aclk_divider_scan_buffer]
  $scan_buffer setLocation $root_x [expr {$root_y + [dbu 8.16]}]
  $scan_buffer setPlacementStatus PLACED
  set scan_branch [odb::dbNet_create $block aclk_divider_scan_branch]
  [$scan_buffer findITerm A] connect $toggle_net
  [$scan_buffer findITerm X] connect $scan_branch
  foreach iterm $scan_loads {
    $iterm disconnect
    $iterm connect $scan_branch
  }
  puts "cts: aclk divider's scan path buffered apart, [llength $scan_loads] load"
}

# Time with the trees
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_table "tree"

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Balance each clock gate's registers against the ungated ones at the slow corner. The tree builder's own balancing
# left the gated groups from 1 ns early to 0.5 ns late, so the whole tree is brought up to its latest group.
set slow_latency {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  dict set slow_latency [get_full_name $pin] [expr {[dict get $corners slow] * 1e9}]
}
proc group_mean {registers} {
  global slow_latency
  set values {}
  foreach iterm $registers {
    set name "[string map [list \\ {}] [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    if {[dict exists $slow_latency $name]} {
      lappend values [dict get $slow_latency $name]
    }
  }
  return [expr {[llength $values] ? [mean_of $values] : ""}]
}

set ungated_mean [group_mean $ungated]
set target $ungated_mean
set gate_means {}
foreach gate $clock_gates {
  set mean [group_mean [lindex [tree_sinks [[$gate findITerm GCLK] getNet]] 0]]
  if {$mean ne ""} {
    dict set gate_means $gate $mean
    set target [expr {max($target, $mean)}]
  }
}
set delay_step 0.21
set regs_root [$block findInst clkbuf_regs_0_core_clk]
set count [expr {int(round(($target - $ungated_mean) / $delay_step))}]
insert_before [$regs_root findITerm A] $count sky130_fd_sc_hd__clkbuf_16
puts [format "cts: ungated registers at %.3f ns, target %.3f ns, %d buffers added" $ungated_mean $target $count]
set added 0
dict for {gate mean} $gate_means {
  set count [expr {int(round(($target - $mean) / $delay_step))}]
  if {$count > 0} {
    insert_before [$gate findITerm CLK] $count sky130_fd_sc_hd__clkbuf_16
    incr added $count
  }
}
puts "cts: $added buffers added ahead of [dict size $gate_means] clock gates"
estimate_parasitics -placement

# Delay aclk until its registers' arrival meets core_clk's mean at the slow corner. aclk is measured on paths that it
# launches, because in a session with both corners OpenSTA mixes them in a generated clock's capture latency.
proc launch_latency {pin} {
  tee -variable text -quiet [list report_checks -from $pin -path_delay max -corner slow -format full -digits 4]
  if {![regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $text -> delay time]} {
    return ""
  }
  return $delay
}

set core_values {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  lappend core_values [expr {[dict get $corners slow] * 1e9}]
}
set core_mean [mean_of $core_values]
set aclk_pins [lrange [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
  [all_registers -clock aclk -edge_triggered -clock_pins]] 0 15]
proc aclk_lead {} {
  global core_mean aclk_pins
  set values {}
  foreach pin $aclk_pins {
    set latency [launch_latency $pin]
    if {$latency ne ""} {
      lappend values $latency
    }
  }
  if {![llength $values]} {
    error "cts: no aclk register launches a path"
  }
  return [expr {$core_mean - [mean_of $values]}]
}

lassign [$aclk_mux getLocation] aclk_x aclk_y
set lead [aclk_lead]
puts [format "cts: aclk leads core_clk by %.3f ns at the slow corner" $lead]
if {$lead > 0.25} {
  set aclk_net [[$aclk_mux findITerm X] getNet]
  insert_after $aclk_net 1 sky130_fd_sc_hd__clkdlybuf4s50_2 $aclk_x $aclk_y
  estimate_parasitics -placement
  set step [expr {$lead - [aclk_lead]}]
  set count [expr {int(round(($lead - $step) / $step))}]
  insert_after $aclk_net $count sky130_fd_sc_hd__clkdlybuf4s50_2 $aclk_x $aclk_y
  estimate_parasitics -placement
  set lead [aclk_lead]
  puts [format "cts: %d delay cells of %.3f ns after the aclk divider, aclk leads by %.3f ns" [expr {$count + 1}] $step $lead]
}

# Legalize the new cells
global_connect
detailed_placement
estimate_parasitics -placement
clock_table "balanced"
report_cts
slack_table "before"
stage_timer "timing with trees"

skip_generated_clock_hold

# Repair setup and hold at both corners, then legalize
repair_timing -setup_margin 0.0 -hold_margin 0.05 -verbose
stage_timer "timing repaired"
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
clock_table "final"
slack_table "repaired"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $stage_dir/4_1_cts.odb
stage_timer "clock tree done"
