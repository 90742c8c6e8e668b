name,figure,value
dolerite_wrp,bench_bist_cycles,20484
dolerite_wrp,bench_bist_end_ns,2.34391e+06
dolerite_wrp,bench_bist_start_ns,2.12719e+06
dolerite_wrp,bench_cycles_per_kpixel,3000
dolerite_wrp,cell_area_um2,838991
dolerite_wrp,core_area_um2,3.74562e+06
dolerite_wrp,die_area_um2,7.16098e+06
dolerite_wrp,excepted_endpoints,17894
dolerite_wrp,exceptions,18
dolerite_wrp,hold_slack_ns,0.097969
dolerite_wrp,max_delays_ns,10
dolerite_wrp,period_ns,10
dolerite_wrp,power_mw,42.2405
dolerite_wrp,setup_slack_ns,1.40095
dolerite_wrp,synth_cells,31662
dolerite_wrp,timed_endpoints,81873
dolerite_wrp,wire_length_um,2.92467e+06
dolerite_wrp-2_3,bench_bist_cycles,20484
dolerite_wrp-2_3,bench_bist_end_ns,4.41031e+06
dolerite_wrp-2_3,bench_bist_start_ns,4.22887e+06
dolerite_wrp-2_3,bench_cycles_per_kpixel,3000
dolerite_wrp-2_3,cell_area_um2,846762
dolerite_wrp-2_3,core_area_um2,3.71618e+06
dolerite_wrp-2_3,die_area_um2,7.12356e+06
dolerite_wrp-2_3,excepted_endpoints,17980
dolerite_wrp-2_3,exceptions,18
dolerite_wrp-2_3,hold_slack_ns,0.062419
dolerite_wrp-2_3,max_delays_ns,18.333
dolerite_wrp-2_3,period_ns,8.333
dolerite_wrp-2_3,power_mw,47.6689
dolerite_wrp-2_3,setup_slack_ns,0.125228
dolerite_wrp-2_3,synth_cells,32536
dolerite_wrp-2_3,timed_endpoints,82342
dolerite_wrp-2_3,wire_length_um,2.99032e+06
dolerite_wrp-compact,bench_bist_cycles,20484
dolerite_wrp-compact,bench_bist_end_ns,2.34895e+06
dolerite_wrp-compact,bench_bist_start_ns,2.13223e+06
dolerite_wrp-compact,bench_cycles_per_kpixel,3000
dolerite_wrp-compact,cell_area_um2,849629
dolerite_wrp-compact,core_area_um2,3.71618e+06
dolerite_wrp-compact,die_area_um2,7.12356e+06
dolerite_wrp-compact,excepted_endpoints,17956
dolerite_wrp-compact,exceptions,18
dolerite_wrp-compact,hold_slack_ns,0.091781
dolerite_wrp-compact,max_delays_ns,10
dolerite_wrp-compact,period_ns,10
dolerite_wrp-compact,power_mw,43.344
dolerite_wrp-compact,setup_slack_ns,1.565
dolerite_wrp-compact,synth_cells,31809
dolerite_wrp-compact,timed_endpoints,82092
dolerite_wrp-compact,wire_length_um,3.02077e+06
dolerite_wrp-fast,bench_bist_cycles,20484
dolerite_wrp-fast,bench_bist_end_ns,2.31367e+06
dolerite_wrp-fast,bench_bist_start_ns,2.13223e+06
dolerite_wrp-fast,bench_cycles_per_kpixel,3000
dolerite_wrp-fast,cell_area_um2,836731
dolerite_wrp-fast,core_area_um2,3.71618e+06
dolerite_wrp-fast,die_area_um2,7.12356e+06
dolerite_wrp-fast,excepted_endpoints,17952
dolerite_wrp-fast,exceptions,18
dolerite_wrp-fast,hold_slack_ns,0.058644
dolerite_wrp-fast,max_delays_ns,18.333
dolerite_wrp-fast,period_ns,8.333
dolerite_wrp-fast,power_mw,47.0612
dolerite_wrp-fast,setup_slack_ns,0.114253
dolerite_wrp-fast,synth_cells,31908
dolerite_wrp-fast,timed_endpoints,82092
dolerite_wrp-fast,wire_length_um,2.92589e+06
dolerite_wrp-frame_count,bench_bist_cycles,20484
dolerite_wrp-frame_count,bench_bist_end_ns,2.34895e+06
dolerite_wrp-frame_count,bench_bist_start_ns,2.13223e+06
dolerite_wrp-frame_count,bench_cycles_per_kpixel,3000
dolerite_wrp-frame_count,cell_area_um2,842649
dolerite_wrp-frame_count,core_area_um2,3.74562e+06
dolerite_wrp-frame_count,die_area_um2,7.16098e+06
dolerite_wrp-frame_count,excepted_endpoints,17954
dolerite_wrp-frame_count,exceptions,18
dolerite_wrp-frame_count,hold_slack_ns,0.104036
dolerite_wrp-frame_count,max_delays_ns,10
dolerite_wrp-frame_count,period_ns,10
dolerite_wrp-frame_count,power_mw,42.368
dolerite_wrp-frame_count,setup_slack_ns,0.048457
dolerite_wrp-frame_count,synth_cells,31809
dolerite_wrp-frame_count,timed_endpoints,82092
dolerite_wrp-frame_count,wire_length_um,2.98119e+06
dolerite_wrp-metal_rehearsal,bench_bist_cycles,20484
dolerite_wrp-metal_rehearsal,bench_bist_end_ns,2.31367e+06
dolerite_wrp-metal_rehearsal,bench_bist_start_ns,2.13223e+06
dolerite_wrp-metal_rehearsal,bench_cycles_per_kpixel,3000
dolerite_wrp-metal_rehearsal,cell_area_um2,849052
dolerite_wrp-metal_rehearsal,core_area_um2,3.71618e+06
dolerite_wrp-metal_rehearsal,die_area_um2,7.12356e+06
dolerite_wrp-metal_rehearsal,excepted_endpoints,17956
dolerite_wrp-metal_rehearsal,exceptions,18
dolerite_wrp-metal_rehearsal,hold_slack_ns,0.070793
dolerite_wrp-metal_rehearsal,max_delays_ns,18.333
dolerite_wrp-metal_rehearsal,period_ns,8.333
dolerite_wrp-metal_rehearsal,power_mw,46.3966
dolerite_wrp-metal_rehearsal,setup_slack_ns,0.062418
dolerite_wrp-metal_rehearsal,synth_cells,32489
dolerite_wrp-metal_rehearsal,timed_endpoints,82300
dolerite_wrp-metal_rehearsal,wire_length_um,3.03359e+06
dolerite_wrp-spare,bench_bist_cycles,20484
dolerite_wrp-spare,bench_bist_end_ns,2.31367e+06
dolerite_wrp-spare,bench_bist_start_ns,2.13223e+06
dolerite_wrp-spare,bench_cycles_per_kpixel,3000
dolerite_wrp-spare,cell_area_um2,849052
dolerite_wrp-spare,core_area_um2,3.71618e+06
dolerite_wrp-spare,die_area_um2,7.12356e+06
dolerite_wrp-spare,excepted_endpoints,17956
dolerite_wrp-spare,exceptions,18
dolerite_wrp-spare,hold_slack_ns,0.070793
dolerite_wrp-spare,max_delays_ns,18.333
dolerite_wrp-spare,period_ns,8.333
dolerite_wrp-spare,power_mw,46.3966
dolerite_wrp-spare,setup_slack_ns,0.062418
dolerite_wrp-spare,synth_cells,32545
dolerite_wrp-spare,timed_endpoints,82300
dolerite_wrp-spare,wire_length_um,3.03359e+06
dolerite_wrp-sync_inv,bench_bist_cycles,20484
dolerite_wrp-sync_inv,bench_bist_end_ns,2.31367e+06
dolerite_wrp-sync_inv,bench_bist_start_ns,2.13223e+06
dolerite_wrp-sync_inv,bench_cycles_per_kpixel,3000
dolerite_wrp-sync_inv,cell_area_um2,849052
dolerite_wrp-sync_inv,core_area_um2,3.71618e+06
dolerite_wrp-sync_inv,die_area_um2,7.12356e+06
dolerite_wrp-sync_inv,excepted_endpoints,17974
dolerite_wrp-sync_inv,exceptions,18
dolerite_wrp-sync_inv,hold_slack_ns,0.070793
dolerite_wrp-sync_inv,max_delays_ns,18.333
dolerite_wrp-sync_inv,period_ns,8.333
dolerite_wrp-sync_inv,power_mw,46.3976
dolerite_wrp-sync_inv,setup_slack_ns,0.062418
dolerite_wrp-sync_inv,synth_cells,32641
dolerite_wrp-sync_inv,timed_endpoints,82318
dolerite_wrp-sync_inv,wire_length_um,3.03563e+06
