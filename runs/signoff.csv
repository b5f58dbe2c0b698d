name,figure,value
fpd_part,cell_area_um2,13010
fpd_part,core_area_um2,37260.4
fpd_part,die_area_um2,38129
fpd_part,excepted_endpoints,0
fpd_part,exceptions,4
fpd_part,hold_slack_ns,0.010583
fpd_part,period_ns,0.709
fpd_part,power_mw,82.1321
fpd_part,setup_slack_ns,0.016126
fpd_part,synth_cells,75704
fpd_part,timed_endpoints,54160
fpd_part,wire_length_um,722873
fpd_top,bench_lanes,4
fpd_top,bench_occasion_cycles,31329
fpd_top,bench_occasion_interval_cycles,43003
fpd_top,cell_area_um2,6899.07
fpd_top,core_area_um2,279121
fpd_top,die_area_um2,281523
fpd_top,excepted_endpoints,496
fpd_top,exceptions,18
fpd_top,hold_slack_ns,0.009877
fpd_top,max_delays_ns,0.709
fpd_top,occasion_cycles_x_lanes,125316
fpd_top,period_ns,0.709
fpd_top,power_mw,352.501
fpd_top,setup_slack_ns,0.006126
fpd_top,synth_cells,31237
fpd_top,timed_endpoints,44405
fpd_top,wire_length_um,429548
