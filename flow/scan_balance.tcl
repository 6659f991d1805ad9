# raton_rp3 scan clock balance
#
# In scan shift, scan_clk reaches every register through the test mux at each of the twelve clock roots. The trees
# behind those roots were built for the functional clocks, which are mutually asynchronous, so their insertion differs
# by up to 7.5 ns (signoff-1: 5.3 ns at the RX roots, 11 ns at the core_clk root, at ss), and every path from one tree to
# another misses hold in scan_shift. The port also drove the twelve roots from one unbuffered net (4 ns of slew).
#
# This stage gives each root its own buffered branch of scan_clk from the port, then delays the branches of the early
# roots until every root's mean register arrival meets the latest root's, at the slow corner, in the scan_shift mode.
# The functional modes hold scan_clk at 0, so nothing here changes their timing.

source [file join [file dirname [info script]] common.tcl]
stage_timer "scan clock balance start"

set ::clock_tree_built 1
read_views
read_db $stage_dir/4_1_cts.odb
read_sdc $::env(SCAN_SDC_FILE)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set spacing [dbu 600]
set segment_master sky130_fd_sc_hd__clkbuf_8
set delay_master sky130_fd_sc_hd__clkbuf_2

# The roots: every instance that scan_clk's port net drives
set port [$block findBTerm scan_clk]
set port_net [$port getNet]
set roots {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lappend roots $iterm
}
puts "scan: [llength $roots] clock roots on scan_clk"
if {[llength $roots] != 12} {
  error "scan: expected 12 clock roots on scan_clk, found [llength $roots]"
}

# The register clock pins below a root: through buffers, inverters and clock gates, but not through another mux, since
# the TX reference roots reach the TX muxes only on the functional input that test_mode deselects
proc root_sinks {net} {
  set sinks {}
  set nets [list $net]
  set seen [dict create [$net getName] 1]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[is_macro $inst]} {
        continue
      }
      if {[string match *mux2* $master]} {
        continue
      }
      if {$pin in {CLK CLK_N GATE GATE_N} && ![string match *dlclkp* $master]} {
        lappend sinks "[string map [list \\ {}] [$inst getName]]/$pin"
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set next [$output getNet]
          if {![dict exists $seen [$next getName]]} {
            dict set seen [$next getName] 1
            lappend nets $next
          }
        }
      }
    }
  }
  return $sinks
}

set root_sinks {}
foreach iterm $roots {
  set inst [$iterm getInst]
  set sinks [root_sinks [[$inst findITerm X] getNet]]
  dict set root_sinks [plain_name $inst] $sinks
}

# Mean register arrival of each root at one corner, in ns
proc root_means {corner} {
  global root_sinks
  estimate_parasitics -placement
  set latency {}
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all scan_clk]} {
    error "scan: no register is clocked by scan_clk"
  }
  dict for {pin corners} [dict get $all scan_clk] {
    dict set latency [get_full_name $pin] [expr {[dict get $corners $corner] * 1e9}]
  }
  set means {}
  dict for {root sinks} $root_sinks {
    set values {}
    foreach sink $sinks {
      if {[dict exists $latency $sink]} {
        lappend values [dict get $latency $sink]
      }
    }
    if {![llength $values]} {
      error "scan: no register arrival below $root"
    }
    dict set means $root [list [llength $values] [tcl::mathfunc::min {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
  return $means
}

proc root_table {label} {
  foreach corner {slow fast} {
    dict for {root row} [root_means $corner] {
      lassign $row count low mean high
      puts [format "scan: %-8s %-44s %-4s %6d %8.3f %8.3f %8.3f" $label $root $corner $count $low $mean $high]
    }
  }
}

proc hold_summary {label} {
  foreach corner {slow fast} {
    tee -variable text -quiet [list report_checks -path_delay min -corner $corner -format end -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0]
    set slacks {}
    foreach line [split $text "\n"] {
      if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
        lappend slacks $slack
      }
    }
    set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : 0.0}]
    set total [expr {[llength $slacks] ? [tcl::mathop::+ {*}$slacks] : 0.0}]
    puts [format "scan: %-8s hold in scan_shift at %-4s worst %8.3f ns, total %10.3f ns, %6d endpoints" $label $corner \
      $worst $total [llength $slacks]]
  }
}

puts [format "scan: %-8s %-44s %-4s %6s %8s %8s %8s" stage root corner sinks min mean max]
root_table before
hold_summary before

# A buffer on a new net
set cell_index 0
proc new_cell {master_name x y} {
  global block cell_index
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] scan_clock_buffer_$cell_index]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set output [odb::dbNet_create $block scan_clock_net_$cell_index]
  $output setSigType CLOCK
  [$cell findITerm X] connect $output
  incr cell_index
  return $cell
}

# Put count buffers ahead of a pin, at its instance
proc delay_pin {iterm count master_name} {
  lassign [[$iterm getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set cell [new_cell $master_name $x $y]
    set net [$iterm getNet]
    $iterm disconnect
    [$cell findITerm A] connect $net
    $iterm connect [[$cell findITerm X] getNet]
  }
}

# A branch of buffers from the port to each root, one every 600 um of the Manhattan distance
set core [$block getCoreArea]
set pin_box [$port getBBox]
set port_x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax] - [dbu 20])}]
set port_y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax] - [dbu 20])}]
set segments 0
foreach iterm $roots {
  lassign [[$iterm getInst] getLocation] root_x root_y
  set distance [expr {abs($root_x - $port_x) + abs($root_y - $port_y)}]
  set count [expr {max(1, int(ceil(double($distance) / $spacing)))}]
  $iterm disconnect
  set net $port_net
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {round($port_x + ($root_x - $port_x) * double($index) / $count)}]
    set y [expr {round($port_y + ($root_y - $port_y) * double($index) / $count)}]
    set cell [new_cell $segment_master $x $y]
    [$cell findITerm A] connect $net
    set net [[$cell findITerm X] getNet]
  }
  $iterm connect $net
  incr segments $count
}
puts "scan: $segments branch buffers from the port to the roots"

# Each root's shortfall against the latest root's mean
proc deficits {means} {
  set target 0.0
  dict for {root row} $means {
    set target [expr {max($target, [lindex $row 2])}]
  }
  set result {}
  dict for {root row} $means {
    dict set result $root [expr {$target - [lindex $row 2]}]
  }
  return [list $target $result]
}

# Each root's scan clock pin by its name
set root_pins {}
foreach iterm $roots {
  dict set root_pins [plain_name [$iterm getInst]] $iterm
}

lassign [deficits [root_means slow]] target deficit
puts [format "scan: latest root mean %.3f ns at the slow corner" $target]

# Measure one delay buffer on the root with the largest deficit, then fill every root
set probe ""
dict for {root value} $deficit {
  if {$probe eq "" || $value > [dict get $deficit $probe]} {
    set probe $root
  }
}
set before [lindex [dict get [root_means slow] $probe] 2]
delay_pin [dict get $root_pins $probe] 1 $delay_master
set step [expr {[lindex [dict get [root_means slow] $probe] 2] - $before}]
puts [format "scan: one %s adds %.3f ns at the slow corner" $delay_master $step]
if {$step <= 0.05} {
  error "scan: a delay buffer adds no delay"
}
dict set deficit $probe [expr {[dict get $deficit $probe] - $step}]

set added 1
dict for {root value} $deficit {
  set count [expr {int(round($value / $step))}]
  if {$count > 0} {
    delay_pin [dict get $root_pins $root] $count $delay_master
    incr added $count
  }
}
puts "scan: $added delay buffers ahead of the roots"

# Correct each root once more against the new latest mean
lassign [deficits [root_means slow]] target deficit
set corrected 0
dict for {root value} $deficit {
  set count [expr {int(round($value / $step))}]
  if {$count > 0} {
    delay_pin [dict get $root_pins $root] $count $delay_master
    incr corrected $count
  }
}
puts "scan: $corrected more delay buffers after measuring"

# Legalize the new cells
global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

root_table after
hold_summary after
report_worst_slack -max -digits 3

write_db $stage_dir/4_2_scan_balance.odb
stage_timer "scan clock balance done"
