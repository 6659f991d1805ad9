# raton_rp3 repair settings shared by the clock tree, route and ECO stages

# Leave out of hold repair the paths between aclk or a forwarded clock and another clock. In a session with both
# corners, OpenSTA takes a generated clock's source latency from the slow corner at the fast one too, which shows
# hold misses of several ns that sign-off, one corner at a time, does not see.
proc skip_generated_clock_hold {} {
  set_false_path -hold -from [get_clocks {core_clk aclk_out}] -to [get_clocks aclk]
  set_false_path -hold -to [get_clocks {aclk_out tx_clk0_out tx_clk1_out tx_clk2_out tx_clk3_out}]
}

# Take the non-default rules off every net before antenna repair: with them, the repair's reroute stops with
# GRT-0183 (heap underflow) on a clock net.
proc clear_nondefault_rules {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}

# Routing layers, and the space that the global router leaves for the detailed router. These are set in the route and
# ECO stages only, because the placer reads the adjustments too and then inflates the cells.
proc set_route_layers {} {
  set_routing_layers -signal met1-met4 -clock met3-met4
  set_global_routing_layer_adjustment met1 0.45
  set_global_routing_layer_adjustment met2 0.35
  set_global_routing_layer_adjustment met3-met4 0.1
}

# The names of a cell's signal nets, supplies left out
proc signal_nets {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Detailed route, and where the router stops on a pin without an access point (DRT-1231: in the first functional ECO
# pass on place-10's routed database and again in its finish stage's first antenna round, both on
# u_scheduler.g_link[2].g_group[8].group_state[5]/RESET_B), take the wires off every signal net of that pin's cell, route
# those nets globally again and try once more, up to three times. The router's output goes to a log of its own as well,
# where the pin is read. Known weakness: the detailed route after a retry started with 61,576 violations in the finish
# stage and with 71,166 (ending at 12,798) in the ECO pass on route-3, so a route that follows a failed one in the same
# session does not start from the routed state, and the retry does not yet give a usable layout (runs/route-3.rst).
proc detailed_route_with_access_retry {route_args route_log} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} {
      return
    }
    set channel [open $route_log]
    set text [read $channel]
    close $channel
    set pins [lmap {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {set pin}]
    if {![llength $pins] || $attempt > 3} {
      error "detailed route failed: $message"
    }
    puts "route: pins without an access point, attempt $attempt: [join $pins { }]"
    global_route -start_incremental
    foreach pin $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "no cell for pin $pin"
      }
      foreach net_name [signal_nets $inst] {
        set wire [[$block findNet $net_name] getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        puts "route: routing $net_name again"
      }
    }
    global_route -end_incremental -allow_congestion -verbose
  }
}

# Count the markers in a detailed router's violation report
proc marker_count {report} {
  if {![file exists $report]} {
    error "$report was not written"
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}

# Repair the antennas that routing left, with a detailed route after each round, for at most the given rounds
proc repair_antenna_rounds {prefix rounds route_args drc_report} {
  clear_nondefault_rules
  set round 0
  while {[check_antennas] && $round < $rounds} {
    incr round
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route_with_access_retry $route_args [file rootname $drc_report]_antenna_round$round.log
    puts "$prefix antenna round $round, [marker_count $drc_report] markers"
  }
}

# The nets of the detailed router's short markers against a macro (an SRAM's own shapes), from its violation report
proc macro_short_nets {report} {
  if {![file exists $report]} {
    error "$report was not written"
  }
  set block [ord::get_db_block]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets {}
  foreach {- sources} [regexp -all -inline -line {^violation type: Short\s*\n\s*srcs: (.*)$} $text] {
    set macro 0
    set names {}
    foreach source [split [string trim $sources]] {
      if {[regexp {^inst:(.*)$} $source -> inst_name]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [is_macro $inst]} {
          set macro 1
        }
      } elseif {[regexp {^net:(.*)$} $source -> net_name]} {
        lappend names $net_name
      }
    }
    if {$macro} {
      foreach name $names {
        if {[lsearch -exact $nets $name] < 0} {
          lappend nets $name
        }
      }
    }
  }
  return $nets
}
