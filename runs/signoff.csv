name,figure,value
jodhpur_src,bench_age_discards,9
jodhpur_src,bench_burst1_first_loss,20
jodhpur_src,bench_burst1_frames,31
jodhpur_src,bench_event_rate_khz,1000
jodhpur_src,bench_frame_wait_max_ns,3705
jodhpur_src,bench_parity_blocks,35
jodhpur_src,bench_parity_frames,16
jodhpur_src,bench_parity_reads,7
jodhpur_src,bench_slot_checked,63
jodhpur_src,bench_slot_oldest_sent,254.88
jodhpur_src,bench_slot_youngest_discarded,255.86
jodhpur_src,bench_uplink_load_pct,75.64
jodhpur_src,cell_area_um2,417982
jodhpur_src,core_area_um2,4.37299e+06
jodhpur_src,die_area_um2,4.43399e+06
jodhpur_src,excepted_endpoints,348
jodhpur_src,exceptions,12
jodhpur_src,hold_slack_ns,0.116911
jodhpur_src,max_delays_ns,7.272
jodhpur_src,period_ns,7.272
jodhpur_src,power_mw,101.798
jodhpur_src,setup_slack_ns,0.307907
jodhpur_src,synth_cells,10778
jodhpur_src,timed_endpoints,16789
jodhpur_src,wire_length_um,2.21903e+06
jodhpur_src_eco1,bench_age_discards,9
jodhpur_src_eco1,bench_burst1_first_loss,20
jodhpur_src_eco1,bench_burst1_frames,31
jodhpur_src_eco1,bench_event_rate_khz,1000
jodhpur_src_eco1,bench_frame_wait_max_ns,3705
jodhpur_src_eco1,bench_parity_blocks,35
jodhpur_src_eco1,bench_parity_frames,16
jodhpur_src_eco1,bench_parity_reads,7
jodhpur_src_eco1,bench_slot_checked,63
jodhpur_src_eco1,bench_slot_oldest_sent,254.88
jodhpur_src_eco1,bench_slot_youngest_discarded,255.86
jodhpur_src_eco1,bench_uplink_load_pct,75.64
jodhpur_src_eco1,cell_area_um2,436688
jodhpur_src_eco1,core_area_um2,4.37299e+06
jodhpur_src_eco1,die_area_um2,4.43399e+06
jodhpur_src_eco1,excepted_endpoints,348
jodhpur_src_eco1,exceptions,12
jodhpur_src_eco1,hold_slack_ns,0.063053
jodhpur_src_eco1,max_delays_ns,7.272
jodhpur_src_eco1,period_ns,7.272
jodhpur_src_eco1,power_mw,119.779
jodhpur_src_eco1,setup_slack_ns,0.260552
jodhpur_src_eco1,synth_cells,17749
jodhpur_src_eco1,timed_endpoints,16624
jodhpur_src_eco1,wire_length_um,1.91759e+06
straw_group,bench_dispatch_latency_cycles,13
straw_group,bench_operating_end_ns,106240
straw_group,bench_operating_start_ns,6239.8
straw_group,bench_window_interval_cycles,6
straw_group,cell_area_um2,141051
straw_group,core_area_um2,637627
straw_group,die_area_um2,706560
straw_group,excepted_endpoints,0
straw_group,exceptions,2
straw_group,hold_slack_ns,0.076126
straw_group,period_ns,7.272
straw_group,power_mw,22.8957
straw_group,setup_slack_ns,0.690857
straw_group,synth_cells,5049
straw_group,timed_endpoints,4684
straw_group,wire_length_um,552657
