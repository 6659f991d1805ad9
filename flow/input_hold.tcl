# raton_rp3 hold repair at one corner alone
#
# The stages that load both corners leave the paths from core_clk and aclk_out to aclk out of hold repair (repair.tcl),
# because OpenSTA then takes a generated clock's source latency from the slow corner at the fast one too. The AXI4-Lite
# inputs are timed against aclk_out, and so were never repaired: signoff-2 found them 1.00 ns short of hold at ss and
# 0.47 ns at ff (29 and 30 endpoints, s_axil_* into u_regs). This stage loads one corner, HOLD_CORNER, where every
# generated clock's latency is that corner's own, and repairs hold on every path with a margin, then legalizes. The
# Makefile runs it at the slow corner and then at the fast one; the route stage's two-corner repair and the ECO stage
# come after it.

source [file join [file dirname [info script]] common.tcl]
set corner $::env(HOLD_CORNER)
set input_db $stage_dir/$::env(HOLD_INPUT)
set output_db $stage_dir/$::env(HOLD_OUTPUT)
stage_timer "input hold at the $corner corner start"

set ::clock_tree_built 1
read_corner_views $corner
read_db $input_db
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Hold on the AXI4-Lite inputs, the paths that this stage is for, and over every endpoint
proc input_hold_rows {label} {
  global corner
  set slacks [endpoint_slacks aclk min 100000]
  set failing [llength [lmap slack $slacks {expr {$slack < 0 ? $slack : [continue]}}]]
  puts [format "input hold %s at %s: aclk hold WNS %s, %d endpoints failing" $label $corner \
    [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "-"}] $failing]
  report_checks -path_delay min -from [all_inputs] -format end -group_path_count 5
}

estimate_parasitics -placement
input_hold_rows before
report_worst_slack -min -digits 3

repair_timing -hold -hold_margin 0.1 -verbose
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
input_hold_rows after
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

write_db $output_db
stage_timer "input hold at the $corner corner done"
