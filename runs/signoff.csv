name,figure,value
hxe_face,bench_exchange_cycles,4320
hxe_face,bench_fold_cycles,2720
hxe_face,bench_peak_end_ns,1521
hxe_face,bench_peak_start_ns,442
hxe_face,bench_unfold_cycles,1600
hxe_face,cell_area_um2,3496.95
hxe_face,core_area_um2,17348.6
hxe_face,die_area_um2,18509.4
hxe_face,excepted_endpoints,0
hxe_face,exceptions,2
hxe_face,hold_slack_ns,0.007556
hxe_face,period_ns,1
hxe_face,power_mw,23.1744
hxe_face,setup_slack_ns,0.144314
hxe_face,synth_cells,17642
hxe_face,timed_endpoints,20920
hxe_face,wire_length_um,202521
hxe_top,bench_exchange_cycles,4320
hxe_top,bench_fold_cycles,2720
hxe_top,bench_peak_end_ns,1521
hxe_top,bench_peak_start_ns,442
hxe_top,bench_unfold_cycles,1600
hxe_top,cell_area_um2,8247.88
hxe_top,core_area_um2,153047
hxe_top,die_area_um2,153047
hxe_top,excepted_endpoints,108
hxe_top,exceptions,23
hxe_top,hold_slack_ns,0.000121
hxe_top,max_delays_ns,1.5
hxe_top,period_ns,1
hxe_top,power_mw,166.761
hxe_top,setup_slack_ns,0.008168
hxe_top,synth_cells,38308
hxe_top,timed_endpoints,57578
hxe_top,wire_length_um,825301
