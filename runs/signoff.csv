name,figure,value
ptw,bench_bist_burst_cycles,8634
ptw,bench_bist_cycles,5391
ptw,bench_double_hit_cycles,5
ptw,bench_leaf_reads_per_kcycle,306
ptw,cell_area_um2,9418.78
ptw,core_area_um2,41731.6
ptw,die_area_um2,42672.3
ptw,die_aspect,1.98527
ptw,excepted_endpoints,0
ptw,exceptions,4
ptw,hold_slack_ns,0.003379
ptw,period_ns,1
ptw,power_mw,138.801
ptw,setup_slack_ns,0.018775
ptw,synth_cells,55856
ptw,timed_endpoints,70873
ptw,wire_length_um,715363
