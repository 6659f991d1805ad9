# raton_rp3 nets shorted into a macro, routed again in a session of their own
#
# The finish stage runs this in a child process before it loads its database. Once closed to the global router, the
# macros stay closed for the rest of a session, and in route-5's finish stage, which routed two such nets in its own
# session, the second antenna round then stopped on GRT-0232 (routing congestion too high), with one gcell and with
# two left open at each macro edge. MACRO_SHORTS_INPUT and MACRO_SHORTS_OUTPUT name the two databases. The output is
# written only when a net was routed again.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] repair.tcl]
source [file join [file dirname [info script]] route.tcl]

set ::clock_tree_built 1
load_stage $::env(MACRO_SHORTS_INPUT)
set_routing_layers -signal met1-met4 -clock met3-met4

# Collect the nets that the ECO passes' last routes left shorted into a macro
set shorted {}
foreach report [list $stage_dir/5_3_eco_drc.rpt $stage_dir/5_4_eco_scan_drc.rpt $stage_dir/5_5_eco_electrical_drc.rpt] {
  if {[file exists $report]} {
    foreach name [macro_short_nets $report] {
      if {$name ni $shorted} {
        lappend shorted $name
      }
    }
  }
}
puts "finish: [llength $shorted] nets shorted into a macro by the ECO passes"
if {![llength $shorted]} {
  exit 0
}

# Route them again, with the nets of cells whose pins an earlier attempt found without an access point
foreach name [no_access_nets 6_final] {
  if {$name ni $shorted} {
    lappend shorted $name
  }
}
set drc_report $stage_dir/6_0_macro_shorts_drc.rpt
reroute_macro_shorts $shorted 6_final [list -output_drc $drc_report -verbose 1] $stage_dir/6_0_macro_shorts_route.log
puts "finish: [llength [macro_short_nets $drc_report]] nets shorted into a macro after their new route"
write_db $::env(MACRO_SHORTS_OUTPUT)
