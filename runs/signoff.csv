name,figure,value
raton_rp3,bench_link_out_msgs_per_us,64.516
raton_rp3,bench_store_in_msgs_per_us,92.089
raton_rp3,bench_store_out_msgs_per_us,92.166
raton_rp3,cell_area_um2,1.1334e+06
raton_rp3,core_area_um2,5.58008e+06
raton_rp3,die_area_um2,5.68175e+06
raton_rp3,excepted_endpoints,2384
raton_rp3,exceptions,14
raton_rp3,hold_slack_ns,0.01814
raton_rp3,max_delays_ns,10.8507
raton_rp3,period_ns,10.8507
raton_rp3,power_mw,229.157
raton_rp3,setup_slack_ns,0.059825
raton_rp3,synth_cells,66296
raton_rp3,timed_endpoints,142792
raton_rp3,wire_length_um,6.29188e+06
