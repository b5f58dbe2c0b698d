name,figure,value
fpd_part,cell_area_um2,13536.8
fpd_part,core_area_um2,37260.4
fpd_part,die_area_um2,38129
fpd_part,excepted_endpoints,0
fpd_part,exceptions,4
fpd_part,hold_slack_ns,0.010667
fpd_part,period_ns,0.709
fpd_part,power_mw,82.0975
fpd_part,setup_slack_ns,0.017721
fpd_part,synth_cells,80982
fpd_part,timed_endpoints,55552
fpd_part,wire_length_um,727085
fpd_top,bench_lanes,4
fpd_top,bench_occasion_cycles,31329
fpd_top,bench_occasion_interval_cycles,43003
fpd_top,cell_area_um2,6961.03
fpd_top,core_area_um2,279121
fpd_top,die_area_um2,281523
fpd_top,excepted_endpoints,496
fpd_top,exceptions,18
fpd_top,hold_slack_ns,0.009202
fpd_top,max_delays_ns,0.709
fpd_top,occasion_cycles_x_lanes,125316
fpd_top,period_ns,0.709
fpd_top,power_mw,352.785
fpd_top,setup_slack_ns,0.018367
fpd_top,synth_cells,31372
fpd_top,timed_endpoints,44409
fpd_top,wire_length_um,434744
