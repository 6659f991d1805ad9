# raton_rp3 timing ECO on the routed database

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] repair.tcl]
stage_timer "eco start"

set ::clock_tree_built 1
load_stage $stage_dir/5_2_route.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_routing_layers -signal met1-met4 -clock met3-met4

proc extract_and_read {} {
  global platform_dir stage_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $stage_dir/5_3_eco_before.spef
  read_spef -corner slow $stage_dir/5_3_eco_before.spef
  read_spef -corner fast $stage_dir/5_3_eco_before.spef
}

# Time the routed block with extracted parasitics
extract_and_read
foreach row [slack_rows "eco: before"] {
  puts $row
}

# Note every cell's master and place, to find what the repair touches
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair setup, then hold, on the extracted parasitics
skip_generated_clock_hold
global_route -start_incremental
repair_timing -setup -setup_margin 0.02 -verbose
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
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

if {[dict size $touched] > 0} {
  detailed_route -output_drc $stage_dir/5_3_eco_drc.rpt -verbose 1
  set round 0
  while {[check_antennas] && $round < 3} {
    incr round
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route -output_drc $stage_dir/5_3_eco_drc.rpt -verbose 1
  }
}
if {![design_is_routed]} {
  write_db $stage_dir/5_3_eco_failed.odb
  error "eco: some nets are not routed, database in 5_3_eco_failed.odb"
}
write_db $stage_dir/5_3_eco.odb
stage_timer "eco routed"

# Time the result with fresh parasitics
extract_and_read
foreach row [slack_rows "eco: after"] {
  puts $row
}
stage_timer "eco done"
