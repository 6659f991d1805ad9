# raton_rp3 hand-off views

source [file join [file dirname [info script]] common.tcl]

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set handoff_dir $stage_dir/handoff
file mkdir $handoff_dir
stage_timer "hand-off views for $mode at $corner start"

# Read one corner only, so that the model carries that corner's delays alone
set cell_lib [dict get {slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib} $corner]
read_liberty $cell_lib_dir/$cell_lib
foreach master $macro_masters {
  read_liberty $macro_dir/${master}_TT_1p8V_25C.lib
}
read_db $stage_dir/6_final.odb

# Read the mode's constraints with the trees built, and the extracted parasitics
set ::clock_tree_built 1
set ::env(RATON_RP3_CONSTRAINTS) [file normalize [file join [file dirname [info script]] .. constraints]]
read_sdc $::env(RATON_RP3_CONSTRAINTS)/raton_rp3.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $stage_dir/6_final.spef

# Write the timing model and the constraints as read
write_timing_model -library_name raton_rp3_${mode}_$corner $handoff_dir/raton_rp3_${mode}_$corner.lib
write_sdc -no_timestamp $handoff_dir/raton_rp3_$mode.sdc

# Write the abstract and the netlist once
if {$mode eq "func_r4" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/raton_rp3.lef
  write_verilog $handoff_dir/raton_rp3.v
  file copy -force $stage_dir/6_final.spef $handoff_dir/raton_rp3.spef
  file copy -force $stage_dir/6_final.gds $handoff_dir/raton_rp3.gds
}
stage_timer "hand-off views for $mode at $corner done"
