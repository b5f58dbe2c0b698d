name,figure,value
fpd_part,cell_area_um2,13198.2
fpd_part,core_area_um2,37260.4
fpd_part,die_area_um2,38129
fpd_part,excepted_endpoints,0
fpd_part,exceptions,4
fpd_part,hold_slack_ns,0.013312
fpd_part,period_ns,0.709
fpd_part,power_mw,107.675
fpd_part,setup_slack_ns,0.01016
fpd_part,synth_cells,78931
fpd_part,timed_endpoints,54188
fpd_part,wire_length_um,723776
