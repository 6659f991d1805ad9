# raton_rp3 clock latency at the slow corner

source [file join [file dirname [info script]] common.tcl]
read_corner_views slow
read_db $::env(LATENCY_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Print each clock's mean register latency, without the aclk divider's own register
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {core_clk aclk} {
  set values {}
  dict for {pin corners} [dict get $latencies $clock] {
    if {![string match u_aclk_divider.toggle* [get_full_name $pin]]} {
      lappend values [lindex [dict values $corners] 0]
    }
  }
  puts [format "latency: %s %.4f ns over %d registers" $clock [expr {1e9 * [tcl::mathop::+ {*}$values] / [llength $values]}] \
    [llength $values]]
}
