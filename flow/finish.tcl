# raton_rp3 fill and final views

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] route.tcl]
stage_timer "finish start"

set ::clock_tree_built 1
load_stage $stage_dir/5_4_eco_scan.odb
set_propagated_clock [all_clocks]

# Repair the antennas on the nets that the ECO passes routed again. The ECO stage leaves them, because its own
# repair met guides that its full global route had left congested (DRT-0352, run eco-trials, trial 6); in a new session
# the repair and detailed route work as after the first detailed route. On route-2's ECO database 75 nets fell to 6,
# 4, 2, 1 and 0 in five rounds; the last are SRAM data pins, whose gate area is small.
set_routing_layers -signal met1-met4 -clock met3-met4
set drc_report $stage_dir/6_final_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]

# Route again the nets that the ECO passes left shorted into a macro (route.tcl): on route-5, two repeater nets across
# the calendar island, which the ECO passes' own rounds did not move
set shorted {}
foreach report [list $stage_dir/5_3_eco_drc.rpt $stage_dir/5_4_eco_scan_drc.rpt] {
  if {[file exists $report]} {
    foreach name [macro_short_nets $report] {
      if {$name ni $shorted} {
        lappend shorted $name
      }
    }
  }
}
if {[llength $shorted]} {
  reroute_macro_shorts $shorted 6_final $route_args $stage_dir/6_final_route.log
  puts "finish: [llength [macro_short_nets $drc_report]] nets shorted into a macro after their new route"
}

# Route whole again the nets of cells whose pins an earlier attempt found without an access point (route.tcl)
set again [no_access_nets 6_final]
if {[llength $again]} {
  global_route -start_incremental
  take_wires_off $again
  global_route -end_incremental -allow_congestion -verbose
  detailed_route_or_restart 6_final $route_args $stage_dir/6_final_route.log
}
antenna_rounds 6_final finish: 5 $route_args $drc_report
if {[file exists $drc_report]} {
  check_marker_count finish: $drc_report 50
}

# Fill the rows
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
stage_timer "filled"

# Check the routed block
if {![design_is_routed]} {
  error "finish: some nets are not routed"
}
# Report antenna violations that routing left; the sign-off's antenna check judges them
if {[check_antennas -report_file $stage_dir/6_final_antennas.rpt]} {
  puts "finish: antenna violations remain, see 6_final_antennas.rpt"
}
check_power_grid -net VPWR
check_power_grid -net VGND
report_design_area

# Write the views before extraction, which drops the router's patches
write_db $stage_dir/6_final.odb
write_def $stage_dir/6_final.def
write_verilog $stage_dir/6_final.v
stage_timer "views written"

# Extract, and read the parasitics into each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/6_final.spef
read_spef -corner slow $stage_dir/6_final.spef
read_spef -corner fast $stage_dir/6_final.spef
stage_timer "extracted"


foreach row [slack_rows final:] {
  puts $row
}
report_worst_slack -max
report_worst_slack -min
report_tns

# Register latency per clock and corner on the extracted trees
foreach row [latency_rows final:] {
  puts $row
}
stage_timer "finish done"
