name,figure,value
straw_group,bench_dispatch_latency_cycles,13
straw_group,bench_window_interval_cycles,6
straw_group,cell_area_um2,135184
straw_group,core_area_um2,637627
straw_group,die_area_um2,706560
straw_group,excepted_endpoints,0
straw_group,exceptions,2
straw_group,hold_slack_ns,0.095962
straw_group,period_ns,7.272
straw_group,power_mw,21.932
straw_group,setup_slack_ns,0.420658
straw_group,synth_cells,5096
straw_group,timed_endpoints,4628
straw_group,wire_length_um,532352
