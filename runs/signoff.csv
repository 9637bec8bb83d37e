name,figure,value
cxl_arbmux,bench_rx_gbps,64
cxl_arbmux,bench_rx_latency_max,5
cxl_arbmux,bench_tx_gbps,64
cxl_arbmux,bench_tx_latency_max,4
cxl_arbmux,cell_area_um2,9954.44
cxl_arbmux,core_area_um2,42200.9
cxl_arbmux,die_area_um2,44102.2
cxl_arbmux,excepted_endpoints,876
cxl_arbmux,exceptions,22
cxl_arbmux,hold_slack_ns,0.002033
cxl_arbmux,max_delays_ns,6
cxl_arbmux,period_ns,1
cxl_arbmux,power_mw,157.966
cxl_arbmux,setup_slack_ns,0.018939
cxl_arbmux,synth_cells,45158
cxl_arbmux,timed_endpoints,78607
cxl_arbmux,wire_length_um,755245
cxl_arbmux-eco,bench_rx_gbps,64
cxl_arbmux-eco,bench_rx_latency_max,5
cxl_arbmux-eco,bench_tx_gbps,64
cxl_arbmux-eco,bench_tx_latency_max,4
cxl_arbmux-eco,cell_area_um2,10007
cxl_arbmux-eco,core_area_um2,42200.9
cxl_arbmux-eco,die_area_um2,44102.2
cxl_arbmux-eco,excepted_endpoints,876
cxl_arbmux-eco,exceptions,22
cxl_arbmux-eco,hold_slack_ns,0.002034
cxl_arbmux-eco,max_delays_ns,6
cxl_arbmux-eco,period_ns,1
cxl_arbmux-eco,power_mw,158.043
cxl_arbmux-eco,setup_slack_ns,0.004034
cxl_arbmux-eco,synth_cells,45189
cxl_arbmux-eco,timed_endpoints,78619
cxl_arbmux-eco,wire_length_um,761930
cxl_arbmux_narrow,bench_rx_gbps,64
cxl_arbmux_narrow,bench_rx_latency_max,5
cxl_arbmux_narrow,bench_tx_gbps,64
cxl_arbmux_narrow,bench_tx_latency_max,4
cxl_arbmux_narrow,cell_area_um2,10091.7
cxl_arbmux_narrow,core_area_um2,33619.6
cxl_arbmux_narrow,die_area_um2,35265.6
cxl_arbmux_narrow,excepted_endpoints,896
cxl_arbmux_narrow,exceptions,22
cxl_arbmux_narrow,hold_slack_ns,0.004686
cxl_arbmux_narrow,max_delays_ns,6
cxl_arbmux_narrow,period_ns,1
cxl_arbmux_narrow,power_mw,158.527
cxl_arbmux_narrow,setup_slack_ns,0.03372
cxl_arbmux_narrow,synth_cells,45419
cxl_arbmux_narrow,timed_endpoints,78610
cxl_arbmux_narrow,wire_length_um,772754
