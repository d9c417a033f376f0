name,figure,value
liq,bench_gloads_per_s,3.4014
liq,bench_window_end_ns,754.992
liq,bench_window_start_ns,284.592
liq,cell_area_um2,7923.18
liq,core_area_um2,25376.5
liq,die_area_um2,26069.3
liq,excepted_endpoints,0
liq,exceptions,1
liq,hold_slack_ns,0.016418
liq,period_ns,1.176
liq,power_mw,141.418
liq,setup_slack_ns,0.017731
liq,synth_cells,50410
liq,timed_endpoints,34414
liq,wire_length_um,692418
liq_1ghz,bench_gloads_per_s,4
liq_1ghz,bench_window_end_ns,642
liq_1ghz,bench_window_start_ns,242
liq_1ghz,cell_area_um2,8219.72
liq_1ghz,core_area_um2,25376.5
liq_1ghz,die_area_um2,26069.3
liq_1ghz,excepted_endpoints,0
liq_1ghz,exceptions,1
liq_1ghz,hold_slack_ns,0.019164
liq_1ghz,period_ns,1
liq_1ghz,power_mw,166.708
liq_1ghz,setup_slack_ns,0.025199
liq_1ghz,synth_cells,52097
liq_1ghz,timed_endpoints,34474
liq_1ghz,wire_length_um,750393
liq_1ghz_lp,bench_gloads_per_s,4
liq_1ghz_lp,bench_window_end_ns,642
liq_1ghz_lp,bench_window_start_ns,242
liq_1ghz_lp,cell_area_um2,8142.55
liq_1ghz_lp,core_area_um2,25376.5
liq_1ghz_lp,die_area_um2,26069.3
liq_1ghz_lp,excepted_endpoints,0
liq_1ghz_lp,exceptions,1
liq_1ghz_lp,hold_slack_ns,0.016953
liq_1ghz_lp,logic_power_mw,14.4506
liq_1ghz_lp,period_ns,1
liq_1ghz_lp,power_mw,164.607
liq_1ghz_lp,setup_slack_ns,0.018415
liq_1ghz_lp,synth_cells,50770
liq_1ghz_lp,timed_endpoints,34978
liq_1ghz_lp,wire_length_um,754045
liq_dense,bench_gloads_per_s,3.4014
liq_dense,bench_window_end_ns,754.992
liq_dense,bench_window_start_ns,284.592
liq_dense,cell_area_um2,7909.59
liq_dense,core_area_um2,23519.3
liq_dense,die_area_um2,24186.5
liq_dense,excepted_endpoints,0
liq_dense,exceptions,2
liq_dense,hold_slack_ns,0.017417
liq_dense,period_ns,1.176
liq_dense,power_mw,140.29
liq_dense,setup_slack_ns,0.021333
liq_dense,synth_cells,49235
liq_dense,timed_endpoints,28610
liq_dense,wire_length_um,699605
liq_eco,bench_gloads_per_s,3.4014
liq_eco,bench_window_end_ns,754.992
liq_eco,bench_window_start_ns,284.592
liq_eco,cell_area_um2,8026.13
liq_eco,core_area_um2,25376.5
liq_eco,die_area_um2,26069.3
liq_eco,eco_changed_instances,922
liq_eco,excepted_endpoints,0
liq_eco,exceptions,1
liq_eco,hold_slack_ns,0.016623
liq_eco,period_ns,1.176
liq_eco,power_mw,141.656
liq_eco,setup_slack_ns,0.01182
liq_eco,synth_cells,50812
liq_eco,timed_endpoints,34474
liq_eco,wire_length_um,715632
