# Scan shift port budgets

source /opt/signoff/sdc.tcl

# Time every input and output but the clocks against scan_clk, 40% of its period
set budget [expr {ceil(400.0 * [get_property [get_clocks scan_clk] period]) / 1000.0}]
set outside [at_mean_arrival scan_clk]
set clock_inputs [get_ports {core_clk txref_r4 txref_r2 rx_clk[*] scan_clk}]
set clock_outputs [get_ports {aclk tx_clk[*]}]
set inputs {}
set outputs {}

# Leave out the ports that the shift clocks hold by case analysis. test_mode and scan_en select and gate the clock ahead
# of every budget's reference register, and with a budget on them OpenSTA's report_checks -from never ends.
set held [get_ports {test_mode scan_en rst_n rx_rst_n[*]}]

foreach port [all_inputs] {
  if {[lsearch -exact $clock_inputs $port] < 0 && [lsearch -exact $held $port] < 0} { lappend inputs $port }
}

foreach port [all_outputs] {
  if {[lsearch -exact $clock_outputs $port] < 0} { lappend outputs $port }
}

set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0.0 $outputs
