name,figure,value
liq,bench_gloads_per_s,3.4014
liq,bench_window_end_ns,754.992
liq,bench_window_start_ns,284.592
liq,cell_area_um2,7935.43
liq,core_area_um2,25376.5
liq,die_area_um2,26069.3
liq,excepted_endpoints,0
liq,exceptions,2
liq,hold_slack_ns,0.016291
liq,period_ns,1.176
liq,power_mw,141.689
liq,setup_slack_ns,0.031736
liq,synth_cells,51510
liq,timed_endpoints,28226
liq,wire_length_um,714404
