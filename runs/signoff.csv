name,figure,value
rae_corr,bench_dump_cycles,51
rae_corr,cell_area_um2,232716
rae_corr,core_area_um2,394522
rae_corr,die_area_um2,394786
rae_corr,excepted_endpoints,0
rae_corr,exceptions,2
rae_corr,hold_slack_ns,0.035235
rae_corr,period_ns,13.333
rae_corr,power_mw,4.85105
rae_corr,setup_slack_ns,1.60531
rae_corr,synth_cells,17323
rae_corr,timed_endpoints,18214
rae_corr,wire_length_um,569560
rae_top,bench_decisions_per_epoch,192
rae_top,bench_idle_end_ns,123746
rae_top,bench_idle_start_ns,25995.5
rae_top,bench_reload_cycles,60
rae_top,bench_workload_end_ns,3.0006e+06
rae_top,bench_workload_start_ns,2.00061e+06
rae_top,cell_area_um2,656933
rae_top,core_area_um2,6.46678e+06
rae_top,die_area_um2,6.46678e+06
rae_top,excepted_endpoints,6914
rae_top,exceptions,8
rae_top,hold_slack_ns,0.052214
rae_top,max_delays_ns,124.427
rae_top,period_ns,13.333
rae_top,power_mw,101.612
rae_top,setup_slack_ns,-0.349969
rae_top,synth_cells,49342
rae_top,timed_endpoints,44029
rae_top,wire_length_um,4.81072e+06
rae_top_eco,bench_decisions_per_epoch,192
rae_top_eco,bench_idle_end_ns,123746
rae_top_eco,bench_idle_start_ns,25995.5
rae_top_eco,bench_reload_cycles,60
rae_top_eco,bench_workload_end_ns,3.0006e+06
rae_top_eco,bench_workload_start_ns,2.00061e+06
rae_top_eco,cell_area_um2,661658
rae_top_eco,core_area_um2,6.46678e+06
rae_top_eco,die_area_um2,6.46678e+06
rae_top_eco,excepted_endpoints,6938
rae_top_eco,exceptions,8
rae_top_eco,hold_slack_ns,0.047479
rae_top_eco,max_delays_ns,124.427
rae_top_eco,period_ns,13.333
rae_top_eco,power_mw,101.633
rae_top_eco,setup_slack_ns,-0.516826
rae_top_eco,synth_cells,49655
rae_top_eco,timed_endpoints,44071
rae_top_eco,wire_length_um,4.91036e+06
