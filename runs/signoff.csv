name,figure,value
wgr_slice,bench_credit_loop_cycles,5
wgr_slice,bench_port_rate_pct,100
wgr_slice,cell_area_um2,5988.88
wgr_slice,core_area_um2,19959.4
wgr_slice,die_area_um2,20612.6
wgr_slice,excepted_endpoints,0
wgr_slice,exceptions,4
wgr_slice,hold_slack_ns,0.004908
wgr_slice,period_ns,0.943
wgr_slice,power_mw,26.8746
wgr_slice,setup_slack_ns,0.007239
wgr_slice,synth_cells,27697
wgr_slice,timed_endpoints,30312
wgr_slice,wire_length_um,383926
wgr_top,bench_credit_loop_cycles,5
wgr_top,bench_port_rate_pct,100
wgr_top,cell_area_um2,2681.83
wgr_top,core_area_um2,134369
wgr_top,die_area_um2,135979
wgr_top,excepted_endpoints,436
wgr_top,exceptions,14
wgr_top,hold_slack_ns,0.008049
wgr_top,max_delays_ns,0.943
wgr_top,multicycles,19
wgr_top,period_ns,0.943
wgr_top,power_mw,119.457
wgr_top,setup_slack_ns,0.016387
wgr_top,synth_cells,6242
wgr_top,timed_endpoints,18870
wgr_top,wire_length_um,321135
wgr_xbar,bench_credit_loop_cycles,5
wgr_xbar,bench_port_rate_pct,100
wgr_xbar,cell_area_um2,2956.55
wgr_xbar,core_area_um2,4483.64
wgr_xbar,die_area_um2,4777.57
wgr_xbar,excepted_endpoints,0
wgr_xbar,exceptions,4
wgr_xbar,hold_slack_ns,0.005476
wgr_xbar,period_ns,0.943
wgr_xbar,power_mw,6.35882
wgr_xbar,setup_slack_ns,0.029357
wgr_xbar,synth_cells,10823
wgr_xbar,timed_endpoints,18362
wgr_xbar,wire_length_um,152992
