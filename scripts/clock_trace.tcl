# Trace of the core_clk port registers' clock arrivals and of the worst clock pins' slew, at the slow corner, on a
# stage database after the clock tree. It names the tree cells above the latest and earliest port registers and
# above the clock pins with the highest slew, with each cell's arrival, slew, fanout and the span of its loads.
#
#   TRACE_DB=build/raton_rp3/4_1_cts.odb [TRACE_SPEF=slow.spef] openroad -exit -no_init -threads 4 scripts/clock_trace.tcl
#
# Without TRACE_SPEF the parasitics are the placement estimate. The port registers are the core_clk registers in the
# fanout of a data input or in the fanin of an output, which is this script's reading; the sign-off's clocks check
# makes its own list. It stops with an error on anything it cannot measure.

set root [file dirname [file dirname [file normalize [info script]]]]
set ::env(STAGE_DIR) [expr {[info exists ::env(STAGE_DIR)] ? $::env(STAGE_DIR) : "$root/build/raton_rp3"}]
set ::env(MACRO_DIR) [expr {[info exists ::env(MACRO_DIR)] ? $::env(MACRO_DIR) : "$root/build/flow/macros"}]
set ::env(THREADS) 4
source $root/flow/common.tcl
read_corner_views slow
read_db $::env(TRACE_DB)
set ::clock_tree_built 1
read_sdc $root/constraints/raton_rp3.flow.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(TRACE_SPEF)] && $::env(TRACE_SPEF) ne ""} {
  read_spef $::env(TRACE_SPEF)
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
proc um {value} { return [expr {$value / 1000.0}] }

# A pin by its exact name, brackets taken literally
proc exact_pin {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet $name]
  }
  if {[llength $pin] != 1} {
    error "trace: no single pin named $name"
  }
  return $pin
}

# The arrival of the clock's rising edge at a pin, in ns: the earlier of the pin's rise and fall, since below an odd
# count of inverters the rising edge arrives as a fall
proc pin_arrival {name} {
  set pin [exact_pin $name]
  set times {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_max_$edge]
    if {[string is double -strict $value]} {
      lappend times $value
    }
  }
  if {![llength $times]} {
    error "trace: no arrival at $name"
  }
  return [tcl::mathfunc::min {*}$times]
}

# The worse slew of rise and fall at a pin, in ns
proc pin_slew {name} {
  set pin [exact_pin $name]
  set times {}
  foreach edge {rise fall} {
    set value [get_property $pin slew_max_$edge]
    if {[string is double -strict $value]} {
      lappend times $value
    }
  }
  if {![llength $times]} {
    error "trace: no slew at $name"
  }
  return [tcl::mathfunc::max {*}$times]
}

# The database terminal of a timing pin
proc db_iterm {pin} {
  set found [sta::sta_to_db_pin $pin]
  set iterm [lindex $found 0]
  if {$iterm eq "" || $iterm eq "NULL"} {
    error "trace: [get_full_name $pin] has no instance terminal"
  }
  return $iterm
}

# The clock input of a cell on the tree
proc clock_input {inst} {
  foreach pin {A A0 A1 CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  foreach pin {A CLK A0} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Fanout and the half-perimeter of the loads of a net, in um
proc net_loads {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {0 0.0}
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list [llength $xs] [um $span]]
}

# The tree cells from a clock pin up to the root, each as a line
proc clock_path {iterm} {
  set lines {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set name "[$inst getName]/[[$driver getMTerm] getName]"
    lassign [$inst getLocation] x y
    lassign [net_loads $net] fanout span
    lappend lines [format "    %-48s %-28s (%7.1f, %7.1f) arrival %6.3f slew %6.3f fanout %3d span %6.1f um" \
      $name [[$inst getMaster] getName] [um $x] [um $y] [pin_arrival $name] [pin_slew $name] \
      $fanout $span]
    set input [clock_input $inst]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $lines
}

# Port registers of core_clk
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $latencies core_clk]} {
  error "trace: core_clk reaches no register"
}
set port_insts {}
# Scan, test mode and resets reach every register and are no port paths in the functional modes
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_name $port]] && [get_name $port] ne "test_mode" && ![string match *rst_n* [get_name $port]]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_name $port]]} {
    lappend data_outputs $port
  }
}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] [get_fanin -to $data_outputs -startpoints_only -flat]] {
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  if {$iterm ne "" && $iterm ne "NULL"} {
    dict set port_insts [[$iterm getInst] getName] 1
  }
}
set ports {}
dict for {pin corners} [dict get $latencies core_clk] {
  set iterm [db_iterm $pin]
  if {[string match u_aclk_divider.toggle* [[$iterm getInst] getName]]} {
    continue
  }
  if {[dict exists $port_insts [[$iterm getInst] getName]]} {
    lappend ports [list [expr {1e9 * [lindex [dict values $corners] 0]}] $iterm]
  }
}
if {![llength $ports]} {
  error "trace: no core_clk port register found"
}
set times [lmap item $ports {lindex $item 0}]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set ports [lsort -real -index 0 $ports]
puts [format "trace: core_clk port registers %d, mean %.3f ns, earliest %.3f, latest %.3f, over 0.5 ns from the mean %d" \
  [llength $ports] $mean [lindex $ports 0 0] [lindex $ports end 0] \
  [llength [lsearch -all -inline -not [lmap t $times {expr {abs($t - $mean) > 0.5}}] 0]]]

# Histogram by 0.1 ns from the mean
set bins {}
foreach t $times {
  dict incr bins [expr {int(floor(($t - $mean) / 0.1))}]
}
foreach bin [lsort -integer [dict keys $bins]] {
  puts [format "trace: port registers %+5.1f to %+5.1f ns from the mean: %d" [expr {$bin * 0.1}] [expr {($bin + 1) * 0.1}] [dict get $bins $bin]]
}

# Port registers by unit
set by_unit {}
foreach item $ports {
  dict lappend by_unit [lindex [split [[[lindex $item 1] getInst] getName] .] 0] [lindex $item 0]
}
dict for {unit values} $by_unit {
  puts [format "trace: unit %-24s port registers %4d, %.3f to %.3f ns, mean %.3f" $unit [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# Port registers by the tree cell two levels above the leaf, latest first
set by_branch {}
foreach item $ports {
  lassign $item t iterm
  set leaf [net_driver [$iterm getNet]]
  set branch_name "-"
  set leaf_name "-"
  if {$leaf ne "NULL"} {
    set leaf_name [[$leaf getInst] getName]
    set input [clock_input [$leaf getInst]]
    if {$input ne "NULL"} {
      set branch [net_driver [$input getNet]]
      if {$branch ne "NULL"} {
        set branch_name [[$branch getInst] getName]
      }
    }
  }
  dict lappend by_branch $branch_name $t
}
set rows {}
dict for {branch values} $by_branch {
  lappend rows [list [tcl::mathfunc::max {*}$values] $branch [llength $values] [tcl::mathfunc::min {*}$values]]
}
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row late branch count early
  puts [format "trace: branch %-36s port registers %4d, %.3f to %.3f ns" $branch $count $early $late]
}

foreach {label items} [list latest [lrange [lreverse $ports] 0 2] earliest [lrange $ports 0 1]] {
  foreach item $items {
    lassign $item t iterm
    puts [format "trace: %s port register %s/%s at %.3f ns" $label [[$iterm getInst] getName] [[$iterm getMTerm] getName] $t]
    foreach line [clock_path $iterm] {
      puts $line
    }
  }
}

# Clock pins with the highest slew, every clock
set slews {}
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    lappend slews [list [pin_slew [get_full_name $pin]] [get_full_name $pin] $clock [db_iterm $pin]]
  }
}
set slews [lsort -real -decreasing -index 0 $slews]
set drivers {}
foreach item [lrange $slews 0 199] {
  set leaf [net_driver [[lindex $item 3] getNet]]
  dict lappend drivers [expr {$leaf eq "NULL" ? "-" : [[$leaf getInst] getName]}] [lindex $item 0]
}
puts [format "trace: clock pin slew at ss, worst %.3f ns at %s (%s)" {*}[lrange [lindex $slews 0] 0 2]]
dict for {driver values} $drivers {
  puts [format "trace: slew leaf %-36s %3d of the 200 worst pins, worst %.3f ns" $driver [llength $values] [tcl::mathfunc::max {*}$values]]
}
foreach item [lrange $slews 0 1] {
  puts [format "trace: slew clock pin %s %.3f ns" [lindex $item 1] [lindex $item 0]]
  foreach line [clock_path [lindex $item 3]] {
    puts $line
  }
}
# Every leaf of the trees built by script (a core_tree cell whose loads are register clock pins): its worst clock-pin
# slew against the span and count of its loads, by span
set leaf_worst {}
foreach item $slews {
  lassign $item slew name clock iterm
  set leaf [net_driver [$iterm getNet]]
  if {$leaf eq "NULL" || ![string match core_tree_* [[$leaf getInst] getName]]} {
    continue
  }
  set leaf_name [[$leaf getInst] getName]
  if {![dict exists $leaf_worst $leaf_name]} {
    lassign [net_loads [$iterm getNet]] fanout span
    dict set leaf_worst $leaf_name [list $slew $fanout $span]
  }
}
set buckets {}
dict for {leaf row} $leaf_worst {
  lassign $row slew fanout span
  dict lappend buckets [expr {int($span / 50) * 50}] $slew
}
foreach bucket [lsort -integer [dict keys $buckets]] {
  set values [dict get $buckets $bucket]
  set over [llength [lsearch -all -inline -not [lmap v $values {expr {$v > 0.2}}] 0]]
  puts [format "trace: leaves over %3d to %3d um: %4d, worst pin slew %.3f to %.3f ns, %d over 0.2 ns" $bucket \
    [expr {$bucket + 50}] [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $over]
}
puts "trace: done"
