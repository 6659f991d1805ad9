# raton_rp3 detailed route

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] route.tcl]
stage_timer "detailed route start"

set ::clock_tree_built 1
load_stage $stage_dir/5_1_grt.odb
set_propagated_clock [all_clocks]

# Route the signals on met1 to met4 along the global routes
set_routing_layers -signal met1-met4 -clock met3-met4
set drc_report $stage_dir/5_2_route_drc.rpt
set route_args [list -output_drc $drc_report \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
stage_timer "routed"
puts "route: [marker_count $drc_report] markers after the first route"

# Keep the routed database before antenna repair
write_db $stage_dir/5_2_route_unrepaired.odb

# Repair the antennas that routing left
antenna_rounds 5_2_route route: 3 $route_args $drc_report
check_antennas -report_file $stage_dir/5_2_route_antennas.rpt

if {![design_is_routed]} {
  write_db $stage_dir/5_2_route_failed.odb
  error "route: some nets are not routed, database in 5_2_route_failed.odb"
}
report_design_area

write_db $stage_dir/5_2_route.odb
puts "route: [marker_count $drc_report] markers in the routed database"
stage_timer "detailed route done"
