name,figure,value
remora_acc,bench_latency_max_cycles,12
remora_acc,bench_lookups_per_kcycle,1000
remora_acc,cell_area_um2,2124.1
remora_acc,core_area_um2,211705
remora_acc,die_area_um2,212761
remora_acc,excepted_endpoints,640
remora_acc,exceptions,14
remora_acc,hold_slack_ns,0.008898
remora_acc,max_delays_ns,1.12
remora_acc,period_ns,1.12
remora_acc,power_mw,306.015
remora_acc,setup_slack_ns,0.024526
remora_acc,synth_cells,4453
remora_acc,timed_endpoints,7544
remora_acc,wire_length_um,530727
remora_slice,bench_latency_max_cycles,12
remora_slice,bench_lookups_per_kcycle,1000
remora_slice,cell_area_um2,4765.44
remora_slice,core_area_um2,20661
remora_slice,die_area_um2,20974.2
remora_slice,excepted_endpoints,0
remora_slice,exceptions,2
remora_slice,hold_slack_ns,0.002854
remora_slice,period_ns,1.12
remora_slice,power_mw,73.5419
remora_slice,setup_slack_ns,0.016128
remora_slice,synth_cells,27207
remora_slice,timed_endpoints,26646
remora_slice,wire_length_um,264415
