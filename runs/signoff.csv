name,figure,value
tmob,bench_drain_cycles,519
tmob,bench_snoop_latency,5
tmob,bench_spill_interval,2
tmob,cell_area_um2,8538.63
tmob,core_area_um2,41428
tmob,die_area_um2,43291.1
tmob,excepted_endpoints,0
tmob,exceptions,2
tmob,hold_slack_ns,0.00416
tmob,period_ns,1.176
tmob,power_mw,190.769
tmob,setup_slack_ns,0.00282
tmob,synth_cells,51600
tmob,timed_endpoints,38136
tmob,wire_length_um,650232
