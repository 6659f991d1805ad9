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
