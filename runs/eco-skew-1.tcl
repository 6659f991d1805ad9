# Trial eco-skew-1: the clock split and the clock gate skew of flow/eco.tcl, on a routed database, without routing.
# Reads DB with the sign-off's parasitics in SPEF_DIR (ss and ff), runs split_clock_nets and skew_clock_gates as the
# functional ECO pass does, and prints the slack table before and after each, and the core_clk, aclk and TX port
# registers' clock arrival spread at ss. The procedures are taken from flow/eco.tcl of the same checkout.
# Run: THREADS=4 MACRO_DIR=... STAGE_DIR=... SDC_FILE=constraints/raton_rp3.flow.sdc RATON_RP3_CONSTRAINTS=constraints
#      DB=... SPEF_DIR=... openroad -exit -no_init -threads 4 runs/eco-skew-1.tcl
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common.tcl
set ::clock_tree_built 1
load_stage $::env(DB)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_spef -corner slow $::env(SPEF_DIR)/ss_100C_1v60.spef
read_spef -corner fast $::env(SPEF_DIR)/ff_n40C_1v95.spef

# The procedures of the ECO stage, from "proc timing_pin" up to the stage's own commands
set channel [open $root/flow/eco.tcl]
set text [read $channel]
close $channel
set first [string first "proc timing_pin" $text]
set last [string first "# Repair on the extracted parasitics." $text]
if {$first < 0 || $last < 0} {
  error "eco-skew-1: the procedures were not found in flow/eco.tcl"
}
set clock_split_count 0
eval [string range $text $first [expr {$last - 1}]]

# Port registers: the endpoints of paths from the inputs and the startpoints of paths to the outputs, clock gates
# left out, as the sign-off's port skew check counts them (its own list is not read here)
proc port_register_clock_pins {} {
  set names [lmap path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {get_full_name [get_property $path endpoint]}]
  lappend names {*}[lmap path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {get_full_name [get_property $path startpoint]}]
  set pins {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
      continue
    }
    foreach clock_pin {CLK CLK_N} {
      set iterm [$inst findITerm $clock_pin]
      if {$iterm ne "NULL"} {
        dict set pins [get_full_name [timing_pin $iterm]] 1
      }
    }
  }
  return [dict keys $pins]
}

proc port_spread {label names} {
  set by {}
  foreach name $names {
    set pin [get_pins $name]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1} {
      dict lappend by [get_name [lindex $clocks 0]] [get_property $pin arrival_max_rise]
    }
  }
  foreach clock {core_clk aclk tx_clk0 tx_clk1 tx_clk2 tx_clk3} {
    if {![dict exists $by $clock]} {
      continue
    }
    set times [dict get $by $clock]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst 0.0
    set over 0
    foreach time $times {
      set worst [expr {max($worst, abs($time - $mean))}]
      if {abs($time - $mean) > 0.5} {
        incr over
      }
    }
    puts [format "eco-skew-1: %s port registers of %s: %d, mean %.3f ns, worst %.3f ns from it, %d over 0.5 ns" \
      $label $clock [llength $times] $mean $worst $over]
  }
}

set port_registers [port_register_clock_pins]
foreach row [slack_rows "eco-skew-1: before"] {
  puts $row
}
port_spread before $port_registers
split_clock_nets 0.2 0.4 150.0
foreach row [slack_rows "eco-skew-1: split"] {
  puts $row
}
port_spread split $port_registers
skew_clock_gates 0.1 0.15 1.5
foreach row [slack_rows "eco-skew-1: skewed"] {
  puts $row
}
port_spread skewed $port_registers
