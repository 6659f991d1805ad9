# raton_rp3 repair and detailed placement

source [file join [file dirname [info script]] common.tcl]
stage_timer "detailed placement start"

load_stage $stage_dir/3_4_place_stitched.odb

set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# Give every constant pin a tie cell of its own. Synthesis leaves one tie high and one tie low for the whole block,
# and route-1 drove seven calendar data bits from one far tie at a slew of 21 ns.
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
estimate_parasitics -placement

# Buffer the ports, then repair slew, capacitance and fanout (scan_en reaches every flop)
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
repair_design
stage_timer "repair done"

# Move an input port's only buffer to its pin when the placer left it more than 60 um away. Timing-driven placement
# put rx_rst_n[2]'s buffer 495 um from its pin (route-12), and a timing model lumps that wire at the pin.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set loads [[$bterm getNet] getITerms]
  if {[$bterm getIoType] ne "INPUT" || [llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![regexp {__(buf|clkbuf)_} [[$buffer getMaster] getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  lassign [$buffer getLocation] buffer_x buffer_y
  if {abs($buffer_x - $x) + abs($buffer_y - $y) > [dbu 60]} {
    puts "detail_place: [$bterm getName] buffer [$buffer getName] moved [format %.0f [um [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]]] um to its pin"
    $buffer setLocation $x $y
  }
}

# Legalize. conb_1 beside some cells breaks npc.2, so pad it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
stage_timer "legalized"

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $stage_dir/3_5_place_dp.odb
stage_timer "detailed placement done"
