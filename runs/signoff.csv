name,figure,value
tmob,bench_drain_cycles,519
tmob,bench_snoop_latency,5
tmob,bench_spill_interval,2
tmob,cell_area_um2,8436.69
tmob,core_area_um2,41428
tmob,die_area_um2,43291.1
tmob,excepted_endpoints,0
tmob,exceptions,2
tmob,hold_slack_ns,0.00564
tmob,period_ns,1.176
tmob,power_mw,191.165
tmob,setup_slack_ns,0.008027
tmob,synth_cells,52558
tmob,timed_endpoints,38555
tmob,wire_length_um,629095
tmob_eco,bench_drain_cycles,519
tmob_eco,bench_snoop_latency,5
tmob_eco,bench_spill_interval,2
tmob_eco,cell_area_um2,8928.03
tmob_eco,core_area_um2,41428
tmob_eco,die_area_um2,43291.1
tmob_eco,excepted_endpoints,0
tmob_eco,exceptions,2
tmob_eco,hold_slack_ns,0.006528
tmob_eco,period_ns,1.176
tmob_eco,power_mw,192.024
tmob_eco,setup_slack_ns,0.002099
tmob_eco,synth_cells,91037
tmob_eco,timed_endpoints,38555
tmob_eco,wire_length_um,634854
