name,figure,value
wgr_xbar,bench_credit_loop_cycles,5
wgr_xbar,bench_port_rate_pct,100
wgr_xbar,cell_area_um2,2889.6
wgr_xbar,core_area_um2,4483.64
wgr_xbar,die_area_um2,4777.57
wgr_xbar,excepted_endpoints,0
wgr_xbar,exceptions,4
wgr_xbar,hold_slack_ns,0.006442
wgr_xbar,period_ns,0.943
wgr_xbar,power_mw,6.26733
wgr_xbar,setup_slack_ns,0.018411
wgr_xbar,synth_cells,10823
wgr_xbar,timed_endpoints,18362
wgr_xbar,wire_length_um,149042
