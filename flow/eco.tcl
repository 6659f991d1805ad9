# raton_rp3 timing ECO on the routed database
#
# One stage file for three passes, chosen by ECO_REPAIR. The functional pass (stage eco, timing) delays the clock gates
# whose registers miss setup within the tree's spread, then repairs slew, capacitance, setup and hold on the flow's
# constraints. The scan pass (stage eco_scan, hold) reads the
# scan_shift constraints through SDC_FILE and repairs hold only: scan_shift has a 40 ns period, and its hold misses
# are paths between clock trees, which the functional modes time as asynchronous. The electrical pass (stage
# eco_electrical) repairs slew, capacitance and setup again on the flow's constraints, on the sign-off's parasitics of
# the routes that the first two passes made, and then delays the endpoints that are short of hold in any sign-off mode
# at one corner. ECO_NAME, ECO_INPUT, ECO_OUTPUT and ECO_REPAIR choose the pass; their defaults are the functional
# one.

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir common.tcl]
source [file join $flow_dir repair.tcl]
source [file join $flow_dir route.tcl]

proc eco_setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set eco_name [eco_setting ECO_NAME eco]
set eco_input [eco_setting ECO_INPUT 5_2_route.odb]
set eco_output [eco_setting ECO_OUTPUT 5_3_eco.odb]
set eco_repair [eco_setting ECO_REPAIR timing]
if {$eco_repair ni {timing hold electrical}} {
  error "eco: ECO_REPAIR must be timing, hold or electrical, not $eco_repair"
}
set eco_stem [file rootname $eco_output]
stage_timer "$eco_name start"

set ::clock_tree_built 1
load_stage $stage_dir/$eco_input
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_route_layers

# Time with extracted parasitics. The placement estimate is made first so that the resizer estimates the nets that it
# changes from their placement: with global routes it stops on nets whose stored guides do not reach every pin
# (RSZ-0074, GRT-0703 on route-2's database).
proc read_parasitics {slow_spef fast_spef} {
  estimate_parasitics -placement
  read_spef -corner slow $slow_spef
  read_spef -corner fast $fast_spef
}

# Extract a database in a child session (see extract.tcl), and time with the result
proc extract_and_read {db spef} {
  set ::env(EXTRACT_DB) $db
  set ::env(EXTRACT_SPEF) $spef
  exec -ignorestderr openroad -exit -no_init -threads $::env(THREADS) [file join $::flow_dir extract.tcl] \
    > $spef.log 2>@1
  if {![file exists $spef]} {
    error "eco: no parasitics from $db, see $spef.log"
  }
  read_parasitics $spef $spef
}

# Time the routed block on the sign-off's own parasitics of it, one file per corner, where ECO_SPEF_DIR gives them. The
# flow's extraction uses one set of nominal rules for both corners, and on route-2's routed database it read setup
# 0.36 ns kinder than the sign-off's parasitics (run eco-trials, trial 9).
file delete -force $stage_dir/${eco_stem}_before.spef $stage_dir/${eco_stem}_after.spef $stage_dir/${eco_stem}_drc.rpt
if {[info exists ::env(ECO_SPEF_DIR)]} {
  read_parasitics $::env(ECO_SPEF_DIR)/ss_100C_1v60.spef $::env(ECO_SPEF_DIR)/ff_n40C_1v95.spef
} else {
  extract_and_read $stage_dir/$eco_input $stage_dir/${eco_stem}_before.spef
}
foreach row [slack_rows "eco: $eco_name before"] {
  puts $row
}

# Note every cell's master, place and orientation, to find what the repair touches, and its signal nets (signal_nets,
# repair.tcl), to find the nets of the buffers that the repair removes
proc cell_signature {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before {}
set before_nets {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_signature $inst]
  dict set before_nets [$inst getName] [signal_nets $inst]
}

# Note the size of every net's wire too, so that a net whose wire changes without a change of its cells is routed
# again as well. In the trials on route-2's database no such net was found; the non-orthogonal wires that stopped the
# router there (DRT-1010) came from extraction in the same session (see extract.tcl).
proc wire_signature {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? "" : "[$wire length] [$wire count]"}]
}
set before_wires {}
foreach net [$block getNets] {
  dict set before_wires [$net getName] [wire_signature $net]
}

# Delay the endpoints that pass hold by less than a margin in a sign-off mode at one of its corners: the ends of
# port paths under port_margin, every other endpoint under margin. The functional pass repairs hold with both corners
# loaded, and the later passes and the finish stage route nets again: signoff-5 found s_axil_araddr[9] 11 ps short of
# hold at tt, where no stage timed it; route-7's sign-off run found one functional path 12 ps short at ff, a scan_shift
# synchronizer path 8 ps short at ss, and six TX data ports 41 ps short of output hold in scan_shift at ff. Each mode
# and corner is judged in a child session of its own (hold_list.tcl) on the given database, with the sign-off's
# parasitics of the pass's input and the flow's estimates for the nets that are new since, and with the mode's own
# constraints, so that no session mixes corners (repair.tcl). A register pin gets a delay cell beside it, an output
# port one beside its driver: dlygate4sd3_1 where the endpoint's setup slack here is at least 2 ns, dlygate4sd1_1
# where it is at least 1 ns; an endpoint with less is left to the sign-off's report.
proc repair_final_hold {port_margin margin database} {
  global flow_dir stage_dir eco_stem
  set constraints $::env(RATON_RP3_CONSTRAINTS)
  set checks [list \
    func_r4 fast $constraints/raton_rp3.func_r4.sdc func_r4 typical $constraints/raton_rp3.func_r4.sdc \
    func_r4 slow $constraints/raton_rp3.func_r4.sdc \
    func_r2 fast $constraints/raton_rp3.func_r2.sdc func_r2 typical $constraints/raton_rp3.func_r2.sdc \
    func_r2 slow $constraints/raton_rp3.func_r2.sdc \
    scan_shift fast $::env(SCAN_SDC_FILE) scan_shift typical $::env(SCAN_SDC_FILE) \
    scan_shift slow $::env(SCAN_SDC_FILE)]
  set spef_names {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}

  # Run the sessions side by side, two threads each
  set sessions {}
  foreach {mode corner sdc} $checks {
    set stem $stage_dir/${eco_stem}_hold_${mode}_$corner
    file delete -force $stem.txt
    set settings [list HOLD_LIST_CORNER=$corner HOLD_LIST_DB=$database \
      HOLD_LIST_SPEF=$::env(ECO_SPEF_DIR)/[dict get $spef_names $corner].spef HOLD_LIST_OUT=$stem.txt \
      HOLD_LIST_PORT_MARGIN=$port_margin HOLD_LIST_MARGIN=$margin SDC_FILE=$sdc THREADS=2]
    lappend sessions $stem [exec env {*}$settings openroad -exit -no_init -threads 2 \
      [file join $flow_dir hold_list.tcl] > $stem.log 2>@1 &]
  }
  set worst {}
  foreach {stem pid} $sessions {
    while {[file exists /proc/$pid] && ![catch {exec ps -o stat= -p $pid} state] && ![string match Z* $state]} {
      after 5000
    }
    if {![file exists $stem.txt]} {
      error "eco: no hold list from [file tail $stem.log]"
    }
    set channel [open $stem.txt]
    foreach {name slack} [read $channel] {
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
      }
    }
    close $channel
  }

  set block [ord::get_db_block]
  set count 0
  dict for {name slack} $worst {
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
      # An output port: the cell goes after the port's driver, beside it
      set net [$port getNet]
      set driver [$net getFirstOutput]
      set setup_slack [get_property [get_ports $name] slack_max]
      set target [list -net [get_nets [$net getName]]]
      lassign [$driver getAvgXY] found x y
    } else {
      set pin [get_pins $name]
      set setup_slack [get_property $pin slack_max]
      set target [list -load_pins [list $pin]]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    }
    # The longer delay cell where setup can take it, else the shorter one
    if {$setup_slack >= 2.0} {
      set cell sky130_fd_sc_hd__dlygate4sd3_1
    } elseif {$setup_slack >= 1.0} {
      set cell sky130_fd_sc_hd__dlygate4sd1_1
    } else {
      puts "eco: $name, hold slack $slack ns, setup slack $setup_slack ns, left as it is"
      continue
    }
    insert_buffer -buffer_cell $cell {*}$target -location [list [um $x] [um $y]] -buffer_name final_hold_$count
    puts "eco: $name, hold slack $slack ns, setup slack $setup_slack ns, $cell added"
    incr count
  }
  puts "eco: $count delay cells for hold"
}

# Repair slew and capacitance with test_mode free for once. Held at 0, its net and the scan_out gates' outputs are
# constant, so no repair buffers them, and they cross the die (6 ns of slew at tt on test_mode in sb-1). Repair to 20%
# inside the limits, because the sign-off's parasitics read slower than this extraction: on route-4, 765 of the 1,020
# pins that signoff-4 found over 0.5 ns at ss were within 20% of it, and its 6 SRAM output pins over capacitance
# within 11%.
proc repair_electrical {} {
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  set_case_analysis 0 [get_ports test_mode]
}

proc is_clock_buffer {master_name} {
  return [regexp {__(clkbuf|clkinv|clkdlybuf|buf|inv)_} $master_name]
}

set clock_skew_count 0

# Useful skew at the clock gates. In signoff-7 the worst setup paths ended on the scheduler's slot bitmap registers,
# each group of 16 or 17 behind a clock gate, and their capture clock arrived about 1 ns before the launch clock:
# u_scheduler.i3_link_select[0] (launched at 7.27 ns) into g_link[0].g_group[13] (gated clock at 6.23 ns) missed by
# 1.00 ns, while every path that the group's registers launched passed by 1.47 ns or more. Delay the clock of each
# gate whose registers' worst capture slack, or the slack of its own enable, is under capture_margin, by what they
# miss plus the margin, but by no more than their worst launch slack less launch_margin, nor than max_delay, nor past
# the latest core_clk register of the tree, so that the skew stays within the tree's own spread (route-8's skew of
# up to 1 ns spread core_clk from 1.20 to 2.10 ns at ss). Clock buffers are added one at a time ahead of the gate's
# clock pin, beside it, until its clock arrives late enough.
# Gates are taken worst first, and each is judged on the timing that the earlier ones left. Hold is repaired
# afterwards with the rest of the pass.
proc gated_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[is_clock_buffer $master_name]} {
      set output [$inst findITerm [expr {[string match *inv* $master_name] ? "Y" : "X"}]]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend registers {*}[gated_registers [$output getNet]]
      }
    } elseif {![string match *__diode_* $master_name]} {
      lappend registers $inst
    }
  }
  return $registers
}

proc worst_slack {pins} {
  set worst Inf
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc gate_slacks {gate} {
  set data [get_pins -quiet "[$gate getName]/GATE"]
  set outputs {}
  foreach register [gated_registers [[$gate findITerm GCLK] getNet]] {
    foreach name {D DE SCD SCE} {
      lappend data {*}[get_pins -quiet "[$register getName]/$name"]
    }
    foreach name {Q Q_N} {
      lappend outputs {*}[get_pins -quiet "[$register getName]/$name"]
    }
  }
  return [list [worst_slack $data] [worst_slack $outputs]]
}

# The latest clock arrival of a set of clock pins at the slow corner
proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

proc skew_clock_gates {capture_margin launch_margin max_delay} {
  set block [ord::get_db_block]
  set tree_latest [latest_arrival [all_registers -rise_clock core_clk -edge_triggered -clock_pins]]
  set candidates {}
  foreach inst [$block getInsts] {
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
      lassign [gate_slacks $inst] capture launch
      if {$capture < $capture_margin && $launch > $launch_margin} {
        lappend candidates [list $inst $capture]
      }
    }
  }
  set skewed 0
  set cells 0
  foreach candidate [lsort -real -index 1 $candidates] {
    set gate [lindex $candidate 0]
    lassign [gate_slacks $gate] capture launch
    set group_pins {}
    foreach register [gated_registers [[$gate findITerm GCLK] getNet]] {
      lappend group_pins {*}[get_pins -quiet "[$register getName]/CLK"]
    }
    set room [expr {$tree_latest - [latest_arrival $group_pins]}]
    set target [expr {min($capture_margin - $capture, $launch - $launch_margin, $max_delay, $room)}]
    if {$target < 0.05} {
      continue
    }
    set clock_pin [get_pins "[$gate getName]/CLK"]
    set start [get_property $clock_pin arrival_max_rise]
    lassign [[$gate findITerm CLK] getAvgXY] found x y
    set added 0
    for {set count 0} {$count < 8} {incr count} {
      set remaining [expr {$target - ([get_property $clock_pin arrival_max_rise] - $start)}]
      if {$remaining < 0.1} {
        break
      }
      # about 0.84 ns and 0.16 ns at ss on route-6's detailed route database
      set cell [expr {$remaining > 0.85 ? "sky130_fd_sc_hd__clkdlybuf4s50_1" : "sky130_fd_sc_hd__clkbuf_1"}]
      insert_buffer -buffer_cell $cell -load_pins [list $clock_pin] -location [list [um $x] [um $y]] \
        -buffer_name clock_skew_$::clock_skew_count
      incr ::clock_skew_count
      incr added
    }
    if {$added} {
      lassign [gate_slacks $gate] new_capture new_launch
      puts [format "eco: %s delayed %.3f ns with %d cells for a target of %.3f ns: capture slack %.3f to %.3f ns, launch slack %.3f to %.3f ns" \
        [$gate getName] [expr {[get_property $clock_pin arrival_max_rise] - $start}] $added $target $capture \
        $new_capture $launch $new_launch]
      incr skewed
      incr cells $added
    }
  }
  puts "eco: [llength $candidates] clock gates short of setup on their registers, $skewed delayed with $cells cells"
}

# Repair on the extracted parasitics. The scan_shift constraints have only the forwarded clocks of the generated
# ones, which are left out of hold repair for the reason given in repair.tcl.
if {[llength [get_clocks -quiet aclk]]} {
  skip_generated_clock_hold
} else {
  set_false_path -hold -to [get_clocks {aclk_out tx_clk0_out tx_clk1_out tx_clk2_out tx_clk3_out}]
}

# Add no stage to the clock trees here. Their leaves are sized for the clock-pin slew limit when they are built, and
# on route-9's routed database the former split of stretched clock nets put six buffers on the aclk root mux's net
# (1.50 ns at ss into them) and left core_clk setup at -1.45 ns on 1,826 endpoints after routing, from -0.40 ns on 146.
if {$eco_repair eq "timing"} {
  skew_clock_gates 0.1 0.15 1.5
  repair_electrical

  # Asked for at most 300 iterations and no last gasp, as in global_route.tcl. The limit does not bound the repair:
  # in the functional pass on route-3 it ran 962 iterations (-2.13 to -1.00 ns) before it ended (runs/route-3.rst).
  # Repair to 0.2 ns of margin: on route-10, the electrical pass ended at +0.16 ns on its own extraction, and after
  # finish's antenna rounds the sign-off read -0.037 ns on the same endpoints (u_regs.address[2] to
  # u_local_ingress.message).
  repair_timing -setup -setup_margin 0.2 -skip_last_gasp -max_iterations 300 -verbose
  repair_timing -hold -hold_margin 0.03 -verbose
} elseif {$eco_repair eq "hold"} {
  repair_timing -hold -hold_margin 0.03 -verbose
} else {
  # The functional pass routes thousands of nets again, and the sign-off's parasitics of route-5's functional pass
  # showed 573 pins over the slew and capacitance limits that it had repaired, on nets that the router had taken
  # round the changes (net35941 from 193 to 453 fF)
  repair_electrical
  # The electrical pass cost 0.26 ns of setup at the worst endpoint in the trial build route-7 (-0.75 ns on the
  # sign-off's parasitics of the scan pass's database, -1.01 ns on those of its own), so setup is repaired once more
  # here, on the same parasitics, before the hold cells, whose endpoints need 1 ns of setup slack or more.
  # Without buffer removal: in route-8 this repair took out the scan pass's hold cell hold60264 between
  # u_scheduler.i3_link_select[3] and the scan input of g_link[3].g_group[6].group_state[3], and signoff-8 found that
  # path 0.54 ns short of hold at ss; the hold lists, read on the pass's input database, had not listed it.
  repair_timing -setup -setup_margin 0.2 -skip_last_gasp -skip_buffer_removal -max_iterations 100 -verbose
  # The hold lists judge the database as these repairs left it
  write_db $stage_dir/${eco_stem}_repaired.odb
  repair_final_hold 0.05 0.02 $stage_dir/${eco_stem}_repaired.odb
}

# Place the new and changed cells with every other cell held where it is. A cell that the legalizer moves takes its
# nets' wires with it, and every net routed again can detour round the wires that stay. The tie cells stay free,
# because their padding can ask for a move that nothing else needs: on route-5's detailed route database, held in
# place, seven of them failed the padding check (DPL-0033).
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1" &&
      [dict exists $before $name] && [dict get $before $name] eq [cell_signature $inst]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set placement_failed [catch {detailed_placement} message]
foreach inst $held {
  $inst setPlacementStatus PLACED
}
if {!$placement_failed} {
  set placement_failed [catch {check_placement -verbose} message]
}
if {$placement_failed} {
  puts "eco: detailed placement with [llength $held] cells held failed ($message), so every cell is placed again"
  detailed_placement
  check_placement -verbose
} else {
  puts "eco: detailed placement with [llength $held] cells held"
}

# Take the wires off every net of a new, resized, moved or flipped cell and of a cell whose pins were swapped or
# reconnected (a pin swap left two nets unconnected in the router's check, DRT-0206, on route-2's database), off the
# nets that a removed buffer joined, and off every net whose wire changed, so that the router routes them again
set touched {}
# Route again each of the named nets that is still in the block
proc touch_nets {net_names} {
  global block touched
  foreach net_name $net_names {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      dict set touched $net_name $net
    }
  }
}
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_signature $inst] &&
      [dict get $before_nets $name] eq [signal_nets $inst]} {
    continue
  }
  foreach net_name [signal_nets $inst] {
    dict set touched $net_name [$block findNet $net_name]
  }
  # and the nets that the cell was on before: a load moved to a new driver can leave the wire of its old net at its
  # pin, and route-8's layout failed LVS on such a short between three core_clk tree nets
  if {[dict exists $before_nets $name]} {
    touch_nets [dict get $before_nets $name]
  }
}
set removed 0
dict for {name net_names} $before_nets {
  if {[dict exists $present $name]} {
    continue
  }
  incr removed
  touch_nets $net_names
}
puts "eco: $eco_name, $removed cells removed"
set rewired 0
foreach net [$block getNets] {
  set name [$net getName]
  set signature [wire_signature $net]
  if {$signature ne "" && (![dict exists $before_wires $name] || [dict get $before_wires $name] ne $signature)} {
    if {![dict exists $touched $name]} {
      incr rewired
    }
    dict set touched $name $net
  }
}
puts "eco: $eco_name, $rewired more nets whose wire the repair changed"
# and the nets of cells whose pins an earlier attempt of this pass found without an access point (route.tcl)
foreach name [no_access_nets $eco_stem] {
  dict set touched $name [$block findNet $name]
}
take_wires_off [dict keys $touched]
puts "eco: $eco_name, [dict size $touched] nets to route again"

if {[dict size $touched] > 0} {
  # Give every net new global routes. The incremental global router kept the old guides of some touched nets (run
  # eco-trials, trial 5: net59754 kept 53 guides to a load that the repair had replaced, and the detailed router then
  # shorted it across an SRAM), so the whole block is routed globally again, with five rounds of overflow removal. The
  # untouched nets keep their wires. With 30 rounds, route-12's first functional pass went from -0.15 ns before the
  # repair to -0.51 ns on 141 endpoints after its new routes, where route-11's, with five, ended at +0.07 ns. That run
  # also repaired to the 0.2 ns setup margin, which the rerun with five rounds kept and ended at +0.15 ns, so the loss
  # is put down to the further rounds, which take nets round congestion on longer routes.
  close_macros_to_global_router
  global_route -allow_congestion -congestion_iterations 5 -verbose
  detailed_route_or_restart $eco_stem [list -output_drc $stage_dir/${eco_stem}_drc.rpt -verbose 1] $stage_dir/${eco_stem}_route.log

  # Route again, up to twice, the nets that the detailed router left shorted into a macro (route.tcl). In trial 9 of
  # run eco-trials two rerouted nets had global routes over a calendar SRAM on met1 and met2 (18 short markers).
  for {set round 1} {$round <= 2} {incr round} {
    set shorted [macro_short_nets $stage_dir/${eco_stem}_drc.rpt]
    puts "eco: $eco_name, [llength $shorted] nets shorted into a macro after detailed route round $round"
    if {![llength $shorted]} {
      break
    }
    file copy -force $stage_dir/${eco_stem}_drc.rpt $stage_dir/${eco_stem}_drc_round$round.rpt
    reroute_macro_shorts $shorted $eco_stem [list -output_drc $stage_dir/${eco_stem}_drc.rpt -verbose 1] \
      $stage_dir/${eco_stem}_route.log
  }
  # Report antenna violations on the rerouted nets without repairing them: the repair's own incremental global route
  # left the guides congested, and the detailed router then refused them (DRT-0352, run eco-trials, trial 6). The
  # sign-off's antenna check judges what is left.
  if {[check_antennas -report_file $stage_dir/${eco_stem}_antennas.rpt]} {
    puts "eco: $eco_name, antenna violations remain, see ${eco_stem}_antennas.rpt"
  }
}
if {[dict size $touched] > 0 && [catch {check_marker_count "eco: $eco_name," $stage_dir/${eco_stem}_drc.rpt 50} message]} {
  write_db $stage_dir/${eco_stem}_failed.odb
  error "$message; database in ${eco_stem}_failed.odb"
}
if {![design_is_routed]} {
  write_db $stage_dir/${eco_stem}_failed.odb
  error "eco: some nets are not routed, database in ${eco_stem}_failed.odb"
}
write_db $stage_dir/$eco_output
stage_timer "$eco_name routed"

# Time the result with fresh parasitics
extract_and_read $stage_dir/$eco_output $stage_dir/${eco_stem}_after.spef
foreach row [slack_rows "eco: $eco_name after"] {
  puts $row
}
stage_timer "$eco_name done"
