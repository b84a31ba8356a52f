name,figure,value
prach_ant,bench_cycles,40068
prach_ant,bench_latency_cycles,7097
prach_ant,bench_occasion_cycles,5745
prach_ant,cell_area_um2,217929
prach_ant,core_area_um2,821470
prach_ant,die_area_um2,860693
prach_ant,excepted_endpoints,0
prach_ant,exceptions,2
prach_ant,hold_slack_ns,0.137426
prach_ant,period_ns,8.333
prach_ant,power_mw,21.1654
prach_ant,setup_slack_ns,1.32128
prach_ant,synth_cells,11729
prach_ant,timed_endpoints,5617
prach_ant,wire_length_um,786026
prach_ant_eco,bench_cycles,40068
prach_ant_eco,bench_latency_cycles,7097
prach_ant_eco,bench_occasion_cycles,5745
prach_ant_eco,cell_area_um2,217929
prach_ant_eco,core_area_um2,821470
prach_ant_eco,die_area_um2,860693
prach_ant_eco,excepted_endpoints,0
prach_ant_eco,exceptions,2
prach_ant_eco,hold_slack_ns,0.137157
prach_ant_eco,period_ns,8.333
prach_ant_eco,power_mw,21.166
prach_ant_eco,setup_slack_ns,1.32128
prach_ant_eco,synth_cells,11709
prach_ant_eco,timed_endpoints,5621
prach_ant_eco,wire_length_um,786970
prach_top,bench_cycles,40068
prach_top,bench_latency_cycles,7097
prach_top,bench_occasion_cycles,5745
prach_top,cell_area_um2,547678
prach_top,core_area_um2,5.56469e+06
prach_top,die_area_um2,5.66621e+06
prach_top,excepted_endpoints,0
prach_top,exceptions,2
prach_top,hold_slack_ns,0.087968
prach_top,period_ns,8.333
prach_top,power_mw,89.7299
prach_top,setup_slack_ns,0.433346
prach_top,synth_cells,16592
prach_top,timed_endpoints,17106
prach_top,wire_length_um,3.04394e+06
prach_top_eco,bench_cycles,40068
prach_top_eco,bench_latency_cycles,7097
prach_top_eco,bench_occasion_cycles,5745
prach_top_eco,cell_area_um2,550024
prach_top_eco,core_area_um2,5.56469e+06
prach_top_eco,die_area_um2,5.66621e+06
prach_top_eco,excepted_endpoints,0
prach_top_eco,exceptions,2
prach_top_eco,hold_slack_ns,0.049931
prach_top_eco,period_ns,8.333
prach_top_eco,power_mw,89.7407
prach_top_eco,setup_slack_ns,0.422084
prach_top_eco,synth_cells,16670
prach_top_eco,timed_endpoints,17172
prach_top_eco,wire_length_um,3.07985e+06
