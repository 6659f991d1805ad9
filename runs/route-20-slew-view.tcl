# Slew at given pins of a routed database, first on the placement estimate that the resizer makes for the nets that it
# repairs, then on the sign-off's parasitics, as the ECO passes read them (flow/eco.tcl, read_parasitics).
# A scratch reading for runs/route-20.rst, outside the build and CI. With the flow's environment (THREADS, STAGE_DIR,
# MACRO_DIR, SDC_FILE, RATON_RP3_CONSTRAINTS, FLOW_HOME, PDK_ROOT) and
#   SLEW_VIEW_DB     the database, under STAGE_DIR
#   SLEW_VIEW_SPEF   the folder of the sign-off's ss_100C_1v60.spef and ff_n40C_1v95.spef of that database
#   SLEW_VIEW_PINS   the pins, as STA names them
# run: openroad -exit -no_init -threads 4 runs/route-20-slew-view.tcl
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir common.tcl]
foreach name {SLEW_VIEW_DB SLEW_VIEW_SPEF SLEW_VIEW_PINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "slew_view: $name is not set"
  }
}
set ::clock_tree_built 1
load_stage $stage_dir/$::env(SLEW_VIEW_DB)
set_propagated_clock [all_clocks]
proc show {label} {
  foreach name $::env(SLEW_VIEW_PINS) {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "slew_view: no pin $name"
    }
    puts "slew_view: $label $name [format %.3f [get_property $pin slew_max]] ns"
  }
}
estimate_parasitics -placement
show "placement estimate"
read_spef -corner slow $::env(SLEW_VIEW_SPEF)/ss_100C_1v60.spef
read_spef -corner fast $::env(SLEW_VIEW_SPEF)/ff_n40C_1v95.spef
show "sign-off parasitics"
