# raton_rp3 timing ECO on the routed database
#
# One stage file for three passes, chosen by ECO_REPAIR. The functional pass (stage eco, timing) repairs slew,
# capacitance, setup and hold on the flow's constraints. The scan pass (stage eco_scan, hold) reads the scan_shift
# constraints through SDC_FILE and repairs hold only: scan_shift has a 40 ns period, and its hold misses are paths
# between clock trees, which the functional modes time as asynchronous. The electrical pass (stage eco_electrical)
# repairs slew and capacitance again on the flow's constraints, on the sign-off's parasitics of the routes that the
# first two passes made. ECO_NAME, ECO_INPUT, ECO_OUTPUT and ECO_REPAIR choose the pass; their defaults are the
# functional one.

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

# Delay the port paths that pass hold at the fast or the typical corner by less than the margin, with a delay cell at
# the register. The typical corner is not timed elsewhere in the flow, and there the clock's insertion delay grows
# more than a short input path: s_axil_araddr[9] missed hold at tt by 11 ps in signoff-5. Each corner is judged in a
# child session of its own (port_hold.tcl) on the input database and its sign-off parasitics. A register whose setup
# slack could not take the cell is left to the sign-off's report.
proc repair_port_hold {margin} {
  global flow_dir stage_dir eco_input eco_stem
  set worst {}
  foreach {corner spef} {fast ff_n40C_1v95 typical tt_025C_1v80} {
    set list_file $stage_dir/${eco_stem}_port_hold_$corner.txt
    file delete -force $list_file
    set ::env(PORT_HOLD_CORNER) $corner
    set ::env(PORT_HOLD_MARGIN) $margin
    set ::env(PORT_HOLD_DB) $stage_dir/$eco_input
    set ::env(PORT_HOLD_SPEF) $::env(ECO_SPEF_DIR)/$spef.spef
    set ::env(PORT_HOLD_LIST) $list_file
    exec -ignorestderr openroad -exit -no_init -threads $::env(THREADS) [file join $flow_dir port_hold.tcl] \
      > $stage_dir/${eco_stem}_port_hold_$corner.log 2>@1
    if {![file exists $list_file]} {
      error "eco: no port hold list at the $corner corner, see ${eco_stem}_port_hold_$corner.log"
    }
    set channel [open $list_file]
    foreach {pin slack} [read $channel] {
      if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
        dict set worst $pin $slack
      }
    }
    close $channel
  }

  set count 0
  dict for {name slack} $worst {
    set pin [get_pins $name]
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack < 2.0} {
      puts "eco: $name, hold slack $slack ns from a port, setup slack $setup_slack ns, left as it is"
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins [list $pin] \
      -location [list [um $x] [um $y]] -buffer_name port_hold_$count
    puts "eco: $name, hold slack $slack ns from a port, delay cell added"
    incr count
  }
  puts "eco: $count delay cells on port paths"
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

# Repair on the extracted parasitics. The scan_shift constraints have only the forwarded clocks of the generated
# ones, which are left out of hold repair for the reason given in repair.tcl.
if {[llength [get_clocks -quiet aclk]]} {
  skip_generated_clock_hold
} else {
  set_false_path -hold -to [get_clocks {aclk_out tx_clk0_out tx_clk1_out tx_clk2_out tx_clk3_out}]
}

if {$eco_repair eq "timing"} {
  # The clock tree stage moved the aclk divider's register to the core_clk root, and its feedback inverter stayed where
  # placement had put it, about 1 mm away (1.48 ns of slew at tt on the register's output, aclk's source, in the
  # balanced tree of run sb-1). Put the inverter beside the register.
  set toggle [$block findInst {u_aclk_divider.toggle$_DFF_PN0_}]
  foreach iterm [[[$toggle findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set feedback [$iterm getInst]
      lassign [$toggle getLocation] toggle_x toggle_y
      $feedback setLocation [expr {$toggle_x + [[$toggle getMaster] getWidth]}] $toggle_y
      puts "eco: [plain_name $feedback] moved beside the aclk divider's register"
    }
  }

  repair_electrical

  # Asked for at most 300 iterations and no last gasp, as in global_route.tcl. The limit does not bound the repair:
  # in the functional pass on route-3 it ran 962 iterations (-2.13 to -1.00 ns) before it ended (runs/route-3.rst).
  repair_timing -setup -setup_margin 0.02 -skip_last_gasp -max_iterations 300 -verbose
  repair_timing -hold -hold_margin 0.03 -verbose
} elseif {$eco_repair eq "hold"} {
  repair_timing -hold -hold_margin 0.03 -verbose
} else {
  # The functional pass routes thousands of nets again, and the sign-off's parasitics of route-5's functional pass
  # showed 573 pins over the slew and capacitance limits that it had repaired, on nets that the router had taken
  # round the changes (net35941 from 193 to 453 fF)
  repair_electrical
  repair_port_hold 0.1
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
}
set removed 0
dict for {name net_names} $before_nets {
  if {[dict exists $present $name]} {
    continue
  }
  incr removed
  foreach net_name $net_names {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      dict set touched $net_name $net
    }
  }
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
  # untouched nets keep their wires.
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
