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
