# raton_rp3 hold of the port paths at one corner
#
# A session with both corners takes a generated clock's source latency from the slow corner at the fast one too
# (repair.tcl), so the AXI4-Lite inputs, timed against aclk_out into aclk, can be judged only with one corner loaded.
# The electrical ECO pass runs this script in a child session for each corner that it checks. It reads
# PORT_HOLD_DB with the sign-off's parasitics of that corner, PORT_HOLD_SPEF, and writes the endpoints of the port
# paths whose hold slack is under PORT_HOLD_MARGIN to PORT_HOLD_LIST, one "pin slack" line each. It changes nothing.

source [file join [file dirname [info script]] common.tcl]
set corner $::env(PORT_HOLD_CORNER)
set margin $::env(PORT_HOLD_MARGIN)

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
read_db $::env(PORT_HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_propagated_clock [all_clocks]

# Estimate the nets that the pass added, which the parasitics do not hold yet
estimate_parasitics -placement
read_spef $::env(PORT_HOLD_SPEF)

# List the endpoints under the margin. The paths are read before any other query, which would free them.
set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max $margin]
set rows {}
foreach path $paths {
  lappend rows "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
}
set channel [open $::env(PORT_HOLD_LIST) w]
foreach row $rows {
  puts $channel $row
}
close $channel
puts "port hold at the $corner corner: [llength $rows] port path endpoints under $margin ns"
foreach row $rows {
  puts "port hold at the $corner corner: $row"
}
