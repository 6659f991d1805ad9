# raton_rp3 timing ECO on the routed database
#
# One stage file for two passes. The functional pass (stage eco) repairs setup and hold on the flow's constraints. The
# scan pass (stage eco_scan) reads the scan_shift constraints through SDC_FILE and repairs hold only: scan_shift has a
# 40 ns period, and its hold misses are paths between clock trees, which the functional modes time as asynchronous.
# ECO_NAME, ECO_INPUT, ECO_OUTPUT and ECO_SETUP choose the pass; their defaults are the functional one.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] repair.tcl]

proc eco_setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set eco_name [eco_setting ECO_NAME eco]
set eco_input [eco_setting ECO_INPUT 5_2_route.odb]
set eco_output [eco_setting ECO_OUTPUT 5_3_eco.odb]
set eco_setup [eco_setting ECO_SETUP 1]
set eco_stem [file rootname $eco_output]
stage_timer "$eco_name start"

set ::clock_tree_built 1
load_stage $stage_dir/$eco_input
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal met1-met4 -clock met3-met4

proc extract_and_read {} {
  global platform_dir stage_dir eco_stem
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $stage_dir/${eco_stem}_before.spef
  read_spef -corner slow $stage_dir/${eco_stem}_before.spef
  read_spef -corner fast $stage_dir/${eco_stem}_before.spef
}

# Time the routed block with extracted parasitics
extract_and_read
foreach row [slack_rows "eco: $eco_name before"] {
  puts $row
}

# Note every cell's master and place, to find what the repair touches
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair setup (functional pass only), then hold, on the extracted parasitics. The scan_shift constraints have only the
# forwarded clocks of the generated ones, which are left out for the reason given in repair.tcl.
if {[llength [get_clocks -quiet aclk]]} {
  skip_generated_clock_hold
} else {
  set_false_path -hold -to [get_clocks {aclk_out tx_clk0_out tx_clk1_out tx_clk2_out tx_clk3_out}]
}
global_route -start_incremental
if {$eco_setup} {
  repair_timing -setup -setup_margin 0.02 -verbose
}
repair_timing -hold -hold_margin 0.03 -verbose
detailed_placement
check_placement -verbose

# Take the wires off every net of a new, resized or moved cell, so that the router routes them again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $eco_name, [dict size $touched] nets to route again"
global_route -end_incremental

if {[dict size $touched] > 0} {
  detailed_route -output_drc $stage_dir/${eco_stem}_drc.rpt -verbose 1
  set round 0
  while {[check_antennas] && $round < 3} {
    incr round
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route -output_drc $stage_dir/${eco_stem}_drc.rpt -verbose 1
  }
}
if {![design_is_routed]} {
  write_db $stage_dir/${eco_stem}_failed.odb
  error "eco: some nets are not routed, database in ${eco_stem}_failed.odb"
}
write_db $stage_dir/$eco_output
stage_timer "$eco_name routed"

# Time the result with fresh parasitics
extract_and_read
foreach row [slack_rows "eco: $eco_name after"] {
  puts $row
}
stage_timer "$eco_name done"
