name,figure,value
dmt_tx,bench_idle_end_ns,412810
dmt_tx,bench_idle_start_ns,300310
dmt_tx,bench_latency_cycles,53002
dmt_tx,bench_symbol_cycles,26496
dmt_tx,bench_symbol_samples,8832
dmt_tx,bench_workload_end_ns,2.76886e+06
dmt_tx,bench_workload_start_ns,1.26895e+06
dmt_tx,cell_area_um2,980672
dmt_tx,core_area_um2,8.45467e+06
dmt_tx,die_area_um2,8.58376e+06
dmt_tx,excepted_endpoints,1564
dmt_tx,exceptions,16
dmt_tx,hold_slack_ns,0.062268
dmt_tx,max_delays_ns,9.435
dmt_tx,period_ns,9.435
dmt_tx,power_mw,71.6613
dmt_tx,setup_slack_ns,0.575039
dmt_tx,synth_cells,83367
dmt_tx,timed_endpoints,25196
dmt_tx,wire_length_um,5.50216e+06
dmt_tx-b,bench_idle_end_ns,412810
dmt_tx-b,bench_idle_start_ns,300310
dmt_tx-b,bench_latency_cycles,53002
dmt_tx-b,bench_symbol_cycles,26496
dmt_tx-b,bench_symbol_samples,8832
dmt_tx-b,bench_workload_end_ns,2.76886e+06
dmt_tx-b,bench_workload_start_ns,1.26895e+06
dmt_tx-b,cell_area_um2,982695
dmt_tx-b,core_area_um2,8.45467e+06
dmt_tx-b,die_area_um2,8.58376e+06
dmt_tx-b,excepted_endpoints,1564
dmt_tx-b,exceptions,16
dmt_tx-b,hold_slack_ns,0.042154
dmt_tx-b,max_delays_ns,9.435
dmt_tx-b,period_ns,9.435
dmt_tx-b,power_mw,71.6406
dmt_tx-b,setup_slack_ns,0.578519
dmt_tx-b,synth_cells,83367
dmt_tx-b,timed_endpoints,25196
dmt_tx-b,wire_length_um,5.48174e+06
dmt_tx-c,bench_idle_end_ns,412810
dmt_tx-c,bench_idle_start_ns,300310
dmt_tx-c,bench_latency_cycles,53002
dmt_tx-c,bench_symbol_cycles,26496
dmt_tx-c,bench_symbol_samples,8832
dmt_tx-c,bench_workload_end_ns,2.76886e+06
dmt_tx-c,bench_workload_start_ns,1.26895e+06
dmt_tx-c,cell_area_um2,947066
dmt_tx-c,core_area_um2,8.45467e+06
dmt_tx-c,die_area_um2,8.58376e+06
dmt_tx-c,excepted_endpoints,1564
dmt_tx-c,exceptions,16
dmt_tx-c,hold_slack_ns,0.056122
dmt_tx-c,max_delays_ns,9.435
dmt_tx-c,period_ns,9.435
dmt_tx-c,power_mw,63.2515
dmt_tx-c,setup_slack_ns,0.644399
dmt_tx-c,standard_cell_power_mw,41.7453
dmt_tx-c,synth_cells,83367
dmt_tx-c,timed_endpoints,25196
dmt_tx-c,wire_length_um,5.47186e+06
dmt_tx-d,bench_idle_end_ns,412810
dmt_tx-d,bench_idle_start_ns,300310
dmt_tx-d,bench_latency_cycles,53002
dmt_tx-d,bench_symbol_cycles,26496
dmt_tx-d,bench_symbol_samples,8832
dmt_tx-d,bench_workload_end_ns,2.76886e+06
dmt_tx-d,bench_workload_start_ns,1.26895e+06
dmt_tx-d,cell_area_um2,946026
dmt_tx-d,core_area_um2,6.87055e+06
dmt_tx-d,die_area_um2,6.98799e+06
dmt_tx-d,excepted_endpoints,1588
dmt_tx-d,exceptions,16
dmt_tx-d,hold_slack_ns,0.07722
dmt_tx-d,max_delays_ns,9.435
dmt_tx-d,period_ns,9.435
dmt_tx-d,power_mw,64.1961
dmt_tx-d,setup_slack_ns,0.068529
dmt_tx-d,standard_cell_power_mw,42.6869
dmt_tx-d,synth_cells,83367
dmt_tx-d,timed_endpoints,25208
dmt_tx-d,wire_length_um,5.33393e+06
