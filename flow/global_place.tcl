# raton_rp3 global placement

source [file join [file dirname [info script]] common.tcl]
stage_timer "global placement start"

load_stage $stage_dir/2_3_scan.odb

set db [ord::get_db]
set block [ord::get_db_block]

set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Place for timing and routability at a local density that leaves the east end of the band routable
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
estimate_parasitics -placement
stage_timer "global placement done"

# Record timing at global placement
report_worst_slack -max
report_tns

write_db $stage_dir/3_3_place_gp.odb
stage_timer "global placement saved"
