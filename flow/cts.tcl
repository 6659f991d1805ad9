# raton_rp3 clock tree

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/repair.tcl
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

# Build the core_clk tree by script, down to a leaf driver for every 24 registers
repair_clock_inverters
source [file join [file dirname [info script]] core_clock_tree.tcl]
stage_timer "core_clk tree built"

# Drive each TX word clock's registers from leaves after a clkbuf_16 beside its test mux, as aclk's are driven
# (core_clock_tree.tcl). The tree builder's tree took four levels of clkbuf_16 (1.64 ns at ss) for 136 registers on
# route-9, and the test mux 0.91 ns into its far root buffer.
foreach inst [$block getInsts] {
  if {[string match *u_tx_clock_mux.u_root.u_mux [$inst getName]]} {
    lassign [drive_from_mux $inst {CLK CLK_N GATE GATE_N} mux] pin_count leaf_count
    puts "cts: [$inst getName] drives $pin_count clock pins through $leaf_count leaves"
  }
}

# Let the tree builder make the RX word clock trees, each below its root mux and below every clock gate in it. A net
# that is not listed gets no tree. The TX reference roots get none either, but a leaf at each TX clock mux (below).
proc gated_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match *dlclkp* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $nets
}

set builder_nets {}
foreach inst [$block getInsts] {
  if {[string match *u_rx_clock_root.u_mux [$inst getName]]} {
    foreach net [gated_nets [[$inst findITerm X] getNet]] {
      lappend builder_nets [$net getName]
    }
  }
}
puts "cts: the tree builder takes [llength $builder_nets] nets"
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -clk_nets [join $builder_nets " "]
stage_timer "trees built"

# Put a chain of buffers after a clock net's driver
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
  return $net
}

# Move each other port clock's root mux beside its pin, and drive its tree from a buffer there. The placer left the
# muxes where their loads pull them, and the port net alone then cost up to 0.6 ns. The tree builder puts cells back
# where it found them, so this is done after it.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![string match *root.u_mux [$inst getName]] || $inst eq $core_mux} {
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
  set buffer_net [insert_after [[$inst findITerm X] getNet] 1 sky130_fd_sc_hd__clkbuf_16 $x $y]
  puts [format "cts: %s moved beside its pin (%.1f, %.1f)" [$inst getName] [um $x] [um $y]]

  # Give each TX reference root a leaf at each TX clock mux. The buffer alone drove the 24 loads of the four muxes
  # along the east edge at 301 ps of clock-pin slew at tt in route-10's sign-off run.
  if {[string match u_txref_* [$inst getName]]} {
    set loads {}
    foreach iterm [$buffer_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [pin_item $iterm]
      }
    }
    set leaves [clusters $loads $leaf_size $leaf_span]
    foreach cluster $leaves {
      [input_pin [drive $cluster $leaf_driver]] connect $buffer_net
    }
    puts "cts: [$inst getName] drives [llength $loads] loads through [llength $leaves] leaves"
  }
}

# Give the divider register's scan successor a buffered branch of its own. The register is clocked from the root mux,
# ahead of the core_clk leaves, so hold repair must add delay on its scan path, which it cannot do on the net that also
# drives the aclk mux.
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
  lassign [$toggle getLocation] toggle_x toggle_y
  $scan_buffer setLocation $toggle_x [expr {$toggle_y + [dbu 8.16]}]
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

# Delay aclk until its registers' mean arrival meets core_clk's at the slow corner, one delay cell at a time after the
# divider's root mux. The tree clocks the divider early on purpose (core_clock_tree.tcl). Each step is measured in a
# child session with the slow corner alone, because with both corners loaded OpenSTA mixes them in a generated
# clock's latency (on route-9's tree it read aclk 1.70 ns late where the path was 0.23 ns late).
proc aclk_lead {} {
  global stage_dir flow_dir
  set probe $stage_dir/4_1_cts_latency.odb
  write_db $probe
  set text [exec env LATENCY_DB=$probe openroad -exit -no_init -threads 4 $flow_dir/clock_latency.tcl 2>@1]
  file delete $probe
  if {![regexp {latency: core_clk (\S+)} $text -> core] || ![regexp {latency: aclk (\S+)} $text -> aclk]} {
    error "cts: the latency session printed no latency: [string range $text end-400 end]"
  }
  return [expr {$core - $aclk}]
}

# Put the delay cells beside the aclk tree's driver, the mux's one load, and not at the mux: at the mux, 740 um from
# the driver, a clkdlybuf4s50_1 added 2.3 ns (trial cts-7a)
set aclk_net [[$aclk_mux findITerm X] getNet]
foreach iterm [$aclk_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] aclk_x aclk_y
  }
}
set lead [aclk_lead]
puts [format "cts: aclk leads core_clk by %.3f ns at the slow corner" $lead]
for {set count 0} {$lead > 0.1 && $count < 6} {incr count} {
  set cell [expr {$lead > 0.5 ? "sky130_fd_sc_hd__clkdlybuf4s50_1" : "sky130_fd_sc_hd__clkbuf_2"}]
  set aclk_net [insert_after $aclk_net 1 $cell $aclk_x $aclk_y]
  estimate_parasitics -placement
  set lead [aclk_lead]
  puts [format "cts: %s after the aclk divider's mux, aclk leads by %.3f ns" $cell $lead]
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
