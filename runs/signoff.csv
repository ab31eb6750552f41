name,figure,value
dmt_tx,bench_idle_end_ns,412810
dmt_tx,bench_idle_start_ns,300310
dmt_tx,bench_latency_cycles,53002
dmt_tx,bench_symbol_cycles,26496
dmt_tx,bench_symbol_samples,8832
dmt_tx,bench_workload_end_ns,2.76886e+06
dmt_tx,bench_workload_start_ns,1.26895e+06
dmt_tx,cell_area_um2,922956
dmt_tx,core_area_um2,8.45467e+06
dmt_tx,die_area_um2,8.58376e+06
dmt_tx,excepted_endpoints,1566
dmt_tx,exceptions,16
dmt_tx,hold_slack_ns,0.008155
dmt_tx,max_delays_ns,9.435
dmt_tx,period_ns,9.435
dmt_tx,power_mw,47.1667
dmt_tx,setup_slack_ns,0.353937
dmt_tx,synth_cells,82976
dmt_tx,timed_endpoints,25198
dmt_tx,wire_length_um,5.31095e+06
