# Scan shift clocks

# Define the shift clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# Select scan_clk at every clock root and the reset pin at every reset synchronizer
set_case_analysis 1 [get_ports test_mode]

# Hold the functional clock inputs low, since the roots no longer pass them
set_case_analysis 0 [get_ports {core_clk txref_r4 txref_r2 rx_clk[*]}]

# Hold the scan flops and clock gates in shift
set_case_analysis 1 [get_ports scan_en]

# Hold every reset released. With test_mode set the reset synchronizers pass rst_n and rx_rst_n straight to the
# registers, so a reset during shift would clear the chains, and the tester keeps them released.
set_case_analysis 1 [get_ports {rst_n rx_rst_n[*]}]

# Forward scan_clk on aclk and the TX word clock ports
create_generated_clock -name aclk_out -source [get_ports scan_clk] -divide_by 1 -combinational [get_ports aclk]

for {set link 0} {$link < 4} {incr link} {
  create_generated_clock -name tx_clk${link}_out -source [get_ports scan_clk] -divide_by 1 -combinational [get_ports "tx_clk\[$link\]"]
}

# Set 3% of the period for setup and 50 ps for hold
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
