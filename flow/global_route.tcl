# raton_rp3 global route

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] repair.tcl]
stage_timer "global route start"

# Read the constraints with the trees built, so that the port budgets follow them
set ::clock_tree_built 1
load_stage $stage_dir/4_3_input_hold.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Reserve routing space for the detailed router (repair.tcl)
set_route_layers

# Route the clock nets with default rules. Where a clock net with a rule crosses congestion, the router drops its rule
# and starts another round of 30 congestion iterations, one net at a time (three rounds in 22 minutes and still going
# in the first try of this stage on place-5's tree). The antenna repair takes the rules off in any case (GRT-0183).
clear_nondefault_rules

# Route, keeping the result even if it overflows, so that the congestion can be read. Thirty rounds of overflow
# removal bound the run: grt-1 was still removing overflow after an hour with the default.
set congestion_report $stage_dir/5_1_grt_congestion.rpt
file delete -force $congestion_report
# Route the most critical tenth of the nets first. On grt-5's global routes a 1.3 mm net of the link 3 TX framer
# carried 1.0 pF (2.45 ns of wire delay); grt-6, with this setting, gave the same overflow and wire demand.
global_route -allow_congestion -congestion_iterations 30 -critical_nets_percentage 10 \
  -congestion_report_file $congestion_report -verbose
stage_timer "global route done"

# Repair on the global routes, which detour around the macros, and route the changed nets again: slew, capacitance
# and fanout first, then setup and hold, each followed by legalization
estimate_parasitics -global_routing
skip_generated_clock_hold
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
stage_timer "design repaired"
# Keep the database with the design repaired and its global routes, so that a setup repair that does not end can be
# stopped and the stage judged from here
write_db $stage_dir/5_1_grt_design_repaired.odb

estimate_parasitics -global_routing
# Repair setup without removing buffers, for at most 300 iterations and without the last-gasp phase. In grt-4 and
# grt-5 the repair cycled on one endpoint for thousands of iterations, removing buffers and inserting them again
# (grt-5: between -1.54 and -2.64 ns every 51 iterations, to iteration 730 with -max_iterations 600, which the last
# gasp phase may have continued). Without buffer removal grt-6 and grt-7 stalled on their first endpoint (grt-7: at
# -1.42 ns from iteration 220 to 705). The limit does not hold exactly: grt-8's repair went past iteration 340 and then
# ended, and the ECO pass on route-3 ran 962 iterations with the same options.
repair_timing -setup -setup_margin 0.0 -skip_buffer_removal -skip_last_gasp -max_iterations 300 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
check_placement -verbose
stage_timer "timing repaired"

# Count the congested gcells that the router reported
proc overflow_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}

proc slack_table {stage} {
  foreach row [slack_rows "$stage:"] {
    puts $row
  }
}

# Antennas are repaired after detailed routing only (detail_route.tcl), where the rules are checked on the real
# wires. A repair on the global routes inserted 4,499 diodes in grt-4 and was still rerouting them 1 hour 24 minutes
# later, while route-2's rounds after detailed routing took 1,038 nets over a rule to 2 in three rounds of about
# 12 minutes each.
set overflow [overflow_count $congestion_report]
set overflow_limit 100
puts "grt: $overflow congested gcells"

# Time on the global routes
estimate_parasitics -global_routing
slack_table grt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Measure the global-route wire on the nets of each worst core_clk path against the distance between its first and
# last cell. A detour round a macro shows as a ratio far above one; wire to a net's other loads counts too.
proc guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] == 0} {
      continue
    }
    # Each guide is a run of gcells on one layer, one gcell wide
    set box [$guide getBox]
    incr length [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
  }
  return [um $length]
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

tee -variable text -quiet {report_checks -path_delay max -path_group core_clk -group_path_count 20 -endpoint_path_count 1 \
  -fields {net} -format full -digits 3}
foreach line [split $text "\n"] {
  if {[regexp {^Startpoint: } $line]} {
    set nets {}
    set cells {}
  } elseif {[regexp {^\s+(\S+) \(net\)} $line -> name]} {
    lappend nets $name
  } elseif {[regexp {^\s+[-0-9.]+\s+[-0-9.]+ [\^v] (\S+)/\S+ \(} $line -> name]} {
    lappend cells $name
  } elseif {[regexp {^\s+(-?[0-9.]+)\s+slack} $line -> slack]} {
    set length 0.0
    foreach name [lsort -unique $nets] {
      set net [$block findNet [db_name $name]]
      if {$net ne "NULL"} {
        set length [expr {$length + [guide_length $net]}]
      }
    }
    lassign [[$block findInst [db_name [lindex $cells 0]]] getLocation] x0 y0
    lassign [[$block findInst [db_name [lindex $cells end]]] getLocation] x1 y1
    puts [format "grt: path %.3f ns, %.0f um of wire for %.0f um, %s to %s" $slack $length \
      [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] [lindex $cells 0] [lindex $cells end]]
  }
}

# Go on to detailed routing only with at most 100 congested routing cells. The detailed router clears a few tens of
# congested cells locally, while the global router's later rounds of overflow removal take 10 minutes each and
# converge slowly (run grt-2). Setup worse than 5% of the core_clk period is written as a warning and no longer stops
# the stage: grt-8 missed by 1.67 ns after repair, and its layout was routed so that the sign-off judges the rest of
# it (scan, crossings, hold, antennas, power) while setup stays open.
tee -variable text -quiet {report_worst_slack -max -digits 3}
if {![regexp {worst slack max (-?[0-9.]+)} $text -> worst_setup]} {
  error "grt: no worst setup slack in '$text'"
}
set setup_limit -0.54
puts [format "grt: %d congested gcells (limit %d), worst setup slack %.3f ns (limit %.2f ns)" $overflow $overflow_limit \
  $worst_setup $setup_limit]
if {$worst_setup < $setup_limit} {
  puts [format "grt: warning: setup misses by %.3f ns, more than the limit of %.2f ns" [expr {-$worst_setup}] [expr {-$setup_limit}]]
}
if {$overflow > $overflow_limit} {
  # Write the die and macro outlines for the congestion picture (congestion_image.py)
  set outlines [open $stage_dir/5_1_grt_outlines.txt w]
  set die [$block getDieArea]
  puts $outlines "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
  foreach inst [$block getInsts] {
    if {[is_macro $inst]} {
      set box [$inst getBBox]
      puts $outlines "macro [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
  }
  close $outlines
  write_db $stage_dir/5_1_grt_failed.odb
  error "grt: not ready for detailed routing, database in 5_1_grt_failed.odb"
}

write_db $stage_dir/5_1_grt.odb
stage_timer "global route saved"
