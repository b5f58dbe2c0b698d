Flat timing and partition budgets
=================================

``make flat-timing`` and ``make flat-budgets`` on commit 0674c6f: the top's
final netlist with the partition's final netlist in its four places, each
level's SPEF from its final stage, the top's constraints, one session per mode
and corner. The tables below are the excerpts that ``scripts/flat_report.py``
wrote for that run, cut to their summaries.

Worst slack in ps of each session, of the paths that cross a partition boundary by class, and of the paths that start or end at a top port or end in each partition.

========  =====  ======  =======  =========  ===========  ===========  ============  =======
session   check  wns_ps  tns_ps   violating  part_to_top  top_to_part  part_to_part  verdict
========  =====  ======  =======  =========  ===========  ===========  ============  =======
func_ss   setup  -38.6   -1111.9  59         269.2        181.1        -             fail
func_ff   hold   3.1     0.0      0          34.0         14.4         -             pass
shift_ss  setup  454.5   0.0      0          6125.9       6281.7       -             pass
shift_ff  hold   2.0     0.0      0          34.0         14.4         -             pass
========  =====  ======  =======  =========  ===========  ===========  ============  =======

========  =========  =======  =======  =======  =======
session   top_ports  u_part0  u_part1  u_part2  u_part3
========  =========  =======  =======  =======  =======
func_ss   -38.6      4.3      4.3      4.3      4.3
func_ff   3.1        13.5     13.5     13.5     13.5
shift_ss  655.0      6535.6   6536.7   6297.4   6281.7
shift_ff  2.0        13.5     13.5     13.5     13.5
========  =========  =======  =======  =======  =======

The top's port delays refer to u_backend.u_power.p_valid$_DFF_P_/CLK (738.4 ps late), 
u_occ_ctrl.config_current$_DFFE_PP_/CLK (431.4 ps late), chosen among all registers that the clock 
reaches.

func_ss (setup), worst boundary paths

===========  ========  ========================================  ====================================
class        slack_ps  startpoint                                endpoint
===========  ========  ========================================  ====================================
top_to_part  181.1     u_occ_station_a.out_param[7]$_DFF_P_/QN   u_part0/occ_param_port[7]$_DFF_P_/D
top_to_part  182.8     u_occ_station_a.out_param[7]$_DFF_P_/QN   u_part1/occ_param_port[7]$_DFF_P_/D
top_to_part  192.0     u_occ_station_a.out_param[9]$_DFF_P_/QN   u_part0/occ_param_port[9]$_DFF_P_/D
top_to_part  194.1     u_occ_station_a.out_param[9]$_DFF_P_/QN   u_part1/occ_param_port[9]$_DFF_P_/D
top_to_part  196.3     u_tone_station_a.out_data[10]$_DFF_P_/QN  u_part0/tone_data_port[10]$_DFF_P_/D
===========  ========  ========================================  ====================================

func_ff (hold), worst boundary paths

===========  ========  ========================================  ====================================
class        slack_ps  startpoint                                endpoint
===========  ========  ========================================  ====================================
top_to_part  14.4      u_tone_station_b.out_data[4]$_DFF_P_/QN   u_part3/tone_data_port[4]$_DFF_P_/D
top_to_part  15.6      u_tone_station_b.out_data[4]$_DFF_P_/QN   u_part2/tone_data_port[4]$_DFF_P_/D
top_to_part  15.9      u_tone_station_b.out_data[52]$_DFF_P_/QN  u_part3/tone_data_port[52]$_DFF_P_/D
top_to_part  16.0      u_tone_station_b.out_data[56]$_DFF_P_/QN  u_part2/tone_data_port[56]$_DFF_P_/D
top_to_part  16.4      u_tone_station_b.out_data[22]$_DFF_P_/QN  u_part2/tone_data_port[22]$_DFF_P_/D
===========  ========  ========================================  ====================================

Partition budgets in the flat run
---------------------------------

Budgets from signoff/fpd_part.toml. A late figure must not exceed the budget's most, an early one must not fall below its least.

========  ==========  ===  ====  =======  =======  =======  =======  =========  =======
session   group       dir  side  u_part0  u_part1  u_part2  u_part3  budget_ps  verdict
========  ==========  ===  ====  =======  =======  =======  =======  =========  =======
func_ss   tone_valid  in   max   225      141      164      184      355        pass
func_ss   tone_data   in   max   268      266      176      174      355        pass
func_ss   tone_tag    in   max   215      213      145      144      355        pass
func_ss   occ_cmd     in   max   267      265      195      194      355        pass
func_ss   occ_param   in   max   242      240      151      150      355        pass
func_ss   rst_core_n  in   max   209      207      101      152      355        pass
func_ss   ret_valid   out  max   54       -        -        -        355        pass
func_ss   ret_data    out  max   252      249      148      155      355        pass
func_ss   sts_busy    out  max   56       42       107      142      355        pass
func_ss   sts_error   out  max   60       63       108      111      355        pass
func_ff   tone_valid  in   min   75       40       35       31       0          pass
func_ff   tone_data   in   min   37       35       -6       -7       0          fail
func_ff   tone_tag    in   min   40       38       -5       -6       0          fail
func_ff   occ_cmd     in   min   74       72       25       23       0          pass
func_ff   occ_param   in   min   57       55       0        1        0          pass
func_ff   rst_core_n  in   min   69       67       10       29       0          pass
func_ff   ret_valid   out  min   48       -        -        -        0          pass
func_ff   ret_data    out  min   31       29       76       79       0          pass
func_ff   sts_busy    out  min   50       41       89       122      0          pass
func_ff   sts_error   out  min   54       57       89       93       0          pass
shift_ss  tone_valid  in   max   225      141      164      184      3000       pass
shift_ss  tone_data   in   max   268      266      176      174      3000       pass
shift_ss  tone_tag    in   max   215      213      145      144      3000       pass
shift_ss  occ_cmd     in   max   267      265      195      194      3000       pass
shift_ss  occ_param   in   max   242      240      151      150      3000       pass
shift_ss  rst_core_n  in   max   209      207      101      152      3000       pass
shift_ss  ret_valid   out  max   53       -        -        -        3000       pass
shift_ss  ret_data    out  max   252      248      148      155      3000       pass
shift_ss  sts_busy    out  max   55       41       106      142      3000       pass
shift_ss  sts_error   out  max   60       63       107      109      3000       pass
shift_ff  tone_valid  in   min   75       40       35       31       0          pass
shift_ff  tone_data   in   min   37       35       -6       -7       0          fail
shift_ff  tone_tag    in   min   40       38       -5       -6       0          fail
shift_ff  occ_cmd     in   min   74       72       25       23       0          pass
shift_ff  occ_param   in   min   57       55       0        1        0          pass
shift_ff  rst_core_n  in   min   69       67       10       29       0          pass
shift_ff  ret_valid   out  min   48       -        -        -        0          pass
shift_ff  ret_data    out  min   31       29       76       79       0          pass
shift_ff  sts_busy    out  min   50       41       89       122      0          pass
shift_ff  sts_error   out  min   54       57       89       93       0          pass
========  ==========  ===  ====  =======  =======  =======  =======  =========  =======
