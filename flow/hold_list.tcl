# raton_rp3 hold list of one mode at one corner
#
# A session with both corners takes a generated clock's source latency from the slow corner at the fast one too
# (repair.tcl), so the AXI4-Lite inputs, timed against aclk_out into aclk, can be judged only with one corner loaded,
# as the sign-off judges every path. The electrical ECO pass runs this script in a child session for each mode and
# corner that it checks. It reads HOLD_LIST_DB with the sign-off's parasitics of that corner, HOLD_LIST_SPEF, and the
# mode's constraints, SDC_FILE, and writes to HOLD_LIST_OUT one "endpoint slack" line for each endpoint of a port path
# whose hold slack is under HOLD_LIST_PORT_MARGIN, and for each other endpoint whose hold slack is under
# HOLD_LIST_MARGIN. An endpoint is a pin, or an output port. It changes nothing.

source [file join [file dirname [info script]] common.tcl]
set corner $::env(HOLD_LIST_CORNER)

# Read the corner's views alone
set cell_libs {
  slow sky130_fd_sc_hd__ss_100C_1v60.lib
  typical sky130_fd_sc_hd__tt_025C_1v80.lib
  fast sky130_fd_sc_hd__ff_n40C_1v95.lib
}
define_corners $corner
read_liberty -corner $corner $cell_lib_dir/[dict get $cell_libs $corner]
foreach master $macro_masters {
  read_liberty -corner $corner $macro_dir/${master}_TT_1p8V_25C.lib
}
read_db $::env(HOLD_LIST_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_propagated_clock [all_clocks]

# Estimate the nets that the pass added, which the parasitics do not hold yet
estimate_parasitics -placement
read_spef $::env(HOLD_LIST_SPEF)

# One query over every endpoint, sorted afterwards into port paths and others: with the scan_shift constraints, where
# test_mode selects scan_clk ahead of the input delays' reference pins, a query from the inputs did not end in 4
# minutes (the func modes took 1)
set port_margin $::env(HOLD_LIST_PORT_MARGIN)
set margin $::env(HOLD_LIST_MARGIN)
set block [ord::get_db_block]
set found {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {max($port_margin, $margin)}]] {
  lappend found [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]]
}
set rows {}
foreach row $found {
  lassign $row start end slack
  set port_path [expr {[$block findBTerm $start] ne "NULL" || [$block findBTerm $end] ne "NULL"}]
  if {$slack < ($port_path ? $port_margin : $margin)} {
    lappend rows [list $end $slack]
  }
}

set channel [open $::env(HOLD_LIST_OUT) w]
foreach row $rows {
  puts $channel $row
}
close $channel
puts "hold list at the $corner corner: [llength $rows] endpoints under the margins ($port_margin ns on port paths, $margin ns on others)"
foreach row $rows {
  puts "hold list at the $corner corner: $row"
}
