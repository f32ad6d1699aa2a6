name,figure,value
d2d_bridge,bench_busy_tx_latency_cycles,12
d2d_bridge,bench_credit_latency_cycles,8
d2d_bridge,bench_cycles,5292
d2d_bridge,bench_stalled_rate_pct,100
d2d_bridge,bench_sustained_rate_pct,100
d2d_bridge,bench_tx_latency_cycles,11
d2d_bridge,cell_area_um2,3843.83
d2d_bridge,core_area_um2,111249
d2d_bridge,die_area_um2,111465
d2d_bridge,excepted_endpoints,60
d2d_bridge,exceptions,7
d2d_bridge,hold_slack_ns,0.002325
d2d_bridge,max_delays_ns,1
d2d_bridge,period_ns,1
d2d_bridge,power_mw,270.676
d2d_bridge,setup_slack_ns,-0.434375
d2d_bridge,synth_cells,12264
d2d_bridge,timed_endpoints,37134
d2d_bridge,wire_length_um,980536
d2d_port,bench_busy_tx_latency_cycles,12
d2d_port,bench_credit_latency_cycles,8
d2d_port,bench_cycles,5292
d2d_port,bench_stalled_rate_pct,100
d2d_port,bench_sustained_rate_pct,100
d2d_port,bench_tx_latency_cycles,11
d2d_port,cell_area_um2,6760.79
d2d_port,core_area_um2,11545.3
d2d_port,die_area_um2,12028.5
d2d_port,excepted_endpoints,22760
d2d_port,exceptions,9
d2d_port,hold_slack_ns,0.002056
d2d_port,max_delays_ns,1
d2d_port,period_ns,1
d2d_port,power_mw,21.2056
d2d_port,setup_slack_ns,0.007558
d2d_port,synth_cells,27426
d2d_port,timed_endpoints,53492
d2d_port,wire_length_um,429260
