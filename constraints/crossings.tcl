# Clock crossings and asynchronous inputs

set max_crossing 10.8507

# Group the clocks that this mode times together
set core_side [get_clocks {core_clk aclk}]
set word_side [get_clocks [list $word_reference tx_clk0 tx_clk1 tx_clk2 tx_clk3]]
set rx_side [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]

if {$word_reference eq "txref_r4"} {
  set idle_reference [get_clocks txref_r2]
} else {
  set idle_reference [get_clocks txref_r4]
}

# List the crossings: the link FIFOs, resets and frame markers, the rate select and enable handshake of the TX clock muxes,
# and the scan chains' lockup latches from the TX word clocks into RX and core registers
set crossings [list \
  $core_side $word_side \
  $word_side $core_side \
  $core_side $rx_side \
  $rx_side $core_side \
  $rx_side $word_side \
  $word_side $rx_side \
  $idle_reference $rx_side \
  $idle_reference $core_side \
  $core_side $idle_reference \
  $word_side $idle_reference \
  $idle_reference $word_side]

foreach {from to} $crossings {
  # Bound the crossing by one core_clk period, clock latency aside
  set_max_delay -ignore_clock_latency $max_crossing -from $from -to $to

  # Leave its hold unchecked, because a synchronizer samples it at any phase
  set_false_path -hold -from $from -to $to
}

set asynchronous [get_ports {rst_n rx_rst_n[*] rp1_fcb}]

# Let the asynchronous inputs change at the core_clk edge, so that the bound below counts from the port
set_input_delay -clock core_clk 0.0 $asynchronous

# Bound the asynchronous inputs by one core_clk period to every register they reach
set_max_delay -ignore_clock_latency $max_crossing -from $asynchronous

# Leave their hold unchecked, because each enters a synchronizer or a reset synchronizer's clear
set_false_path -hold -from $asynchronous
