# raton_rp3 detailed routing on a routed database, for the ECO and finish stages
#
# The detailed router can stop on a pin without an access point (DRT-1231) when it routes a database that is already
# routed: in the functional ECO pass on route-3 and in its finish stage's first antenna round, both times on
# u_scheduler.g_link[2].g_group[8].group_state[5]/RESET_B, a cell that neither run had moved. A second detailed route
# in the same session, with that cell's wires taken off, started from a broken state (61,576 and 71,166 violations,
# runs/route-3.rst). So the stage stops instead: it adds the pins to a list in the stage folder and leaves with exit
# code 3, and the Makefile runs the stage again in a new session (run_restartable_stage, at most three attempts),
# which takes the wires off every signal net of those pins' cells before its global route, so that they are routed
# again whole. The detailed route stage uses the same antenna rounds without a second attempt, since its first route
# starts from no wires and a new session would repeat it; there DRT-1231 has not been met.

# The list of pins without an access point, one per line, for a stage's output stem. The Makefile deletes it before
# the first attempt of a stage.
proc no_access_file {stem} {
  return $::stage_dir/${stem}_no_access_pins.txt
}

# The signal nets of the cells whose pins an earlier attempt of this stage found without an access point
proc no_access_nets {stem} {
  set file [no_access_file $stem]
  if {![file exists $file]} {
    return {}
  }
  set block [ord::get_db_block]
  set channel [open $file]
  set pins [split [string trim [read $channel]] \n]
  close $channel
  set names {}
  foreach pin $pins {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "route: no cell $inst_name for pin $pin, listed in $file"
    }
    foreach name [signal_nets $inst] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  puts "route: [llength $pins] pins without an access point in an earlier attempt, [llength $names] nets to route whole"
  return $names
}

# Take the wires off nets, given by name
proc take_wires_off {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Detailed route with the router's output in a log of its own as well. On DRT-1231, add the pins to the list and
# leave with exit code 3 so that the stage is run again; on any other failure, stop with the error.
proc detailed_route_or_restart {stem route_args route_log} {
  if {![catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} {
    return
  }
  set channel [open $route_log]
  set text [read $channel]
  close $channel
  set pins [lmap {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {set pin}]
  if {![llength $pins]} {
    error "detailed route failed: $message"
  }
  set channel [open [no_access_file $stem] a]
  foreach pin $pins {
    puts $channel $pin
  }
  close $channel
  puts "route: pins without an access point: [join $pins { }]; stage stopped for a new session (exit code 3)"
  exit 3
}

# Close the macros to the global router on every signal layer, less two gcells at each edge, where their pins are. Under
# congestion it otherwise counts free tracks over an SRAM and takes a few nets straight across the calendar island on
# met1 and met2, and the detailed router follows it into the macro: on route-5, two repeater nets through all three
# routes of the functional ECO pass. The closing lasts for the rest of the session, so it is made once.
proc close_macros_to_global_router {} {
  if {[info exists ::macros_closed]} {
    return
  }
  set ::macros_closed 1
  set block [ord::get_db_block]
  set per_um [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![is_macro $inst]} {
      continue
    }
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] / double($per_um) + 14.0}] [expr {[$box yMin] / double($per_um) + 14.0}] \
      [expr {[$box xMax] / double($per_um) - 14.0}] [expr {[$box yMax] / double($per_um) - 14.0}]]
    foreach layer {met1 met2 met3 met4} {
      set_global_routing_region_adjustment $area -layer $layer -adjustment 1.0
    }
  }
}

# Route again the nets that the detailed router left shorted into a macro. Their wires are taken off, and the global
# router, which routes only the nets without wires, routes them with the macros closed to it. The incremental global
# router is not used: in a new session it routed nothing (GRT-0009, 0 nets), and with the guides cleared the detailed
# router then left the nets open (route-5's scan ECO pass).
proc reroute_macro_shorts {names stem route_args route_log} {
  set block [ord::get_db_block]
  set present {}
  foreach name $names {
    if {[$block findNet $name] ne "NULL"} {
      lappend present $name
    }
  }
  puts "route: routing again [llength $present] nets shorted into a macro: [join $present { }]"
  close_macros_to_global_router
  take_wires_off $present

  # Give the global router 30 rounds of overflow removal, in which it widens the search round a net in overflow. A net
  # whose pins lie north and south of an SRAM must go round it. With 5 rounds, route-11's net54431, from a buffer north
  # of store slice 3 to one in the strip south of it, kept a route across the slice with 61 gcells of overflow on met4,
  # and the detailed router shorted it into the slice, as route-10's tap net core_tree_net_1201 across slice 0. With
  # more rounds the same net took a 1,580 um route round the slice in the seventh, with no overflow.
  global_route -allow_congestion -congestion_iterations 30 -verbose
  detailed_route_or_restart $stem $route_args $route_log
}

# Stop when the router's last report has more markers than the stage may pass on. Clean routes of this block ended at
# 0 (route-3); a route that ends in the thousands (route-3's ECO pass: 12,798) is not a layout to stream or to time.
proc check_marker_count {prefix report limit} {
  set count [marker_count $report]
  puts "$prefix $count markers in the router's last report"
  if {$count > $limit} {
    error "$prefix $count markers, more than $limit; see $report"
  }
}

# Repair the antennas that routing left, with a detailed route after each round, for at most the given rounds
proc antenna_rounds {stem prefix rounds route_args drc_report} {
  clear_nondefault_rules
  set round 0
  while {[check_antennas] && $round < $rounds} {
    incr round
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route_or_restart $stem $route_args [file rootname $drc_report]_antenna_round$round.log
    puts "$prefix antenna round $round, [marker_count $drc_report] markers"
  }
}
