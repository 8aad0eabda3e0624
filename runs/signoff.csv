name,figure,value
cxl_ll,bench_rx_line_rate_pct,100
cxl_ll,bench_rx_port_latency_max_cycles,11
cxl_ll,bench_rx_write_port_latency_max_cycles,7
cxl_ll,bench_tx_last_slot_latency_min_cycles,6
cxl_ll,bench_tx_line_rate_pct,100
cxl_ll,bench_tx_port_latency_min_cycles,6
cxl_ll,cell_area_um2,8693.28
cxl_ll,cell_power_mw,44.0038
cxl_ll,core_area_um2,43401.7
cxl_ll,die_area_um2,45270.3
cxl_ll,excepted_endpoints,5404
cxl_ll,exceptions,21
cxl_ll,hold_slack_ns,0.006694
cxl_ll,max_delays_ns,1
cxl_ll,period_ns,5
cxl_ll,power_mw,242.529
cxl_ll,setup_slack_ns,0.018879
cxl_ll,synth_cells,47194
cxl_ll,timed_endpoints,52943
cxl_ll,wire_length_um,715264
