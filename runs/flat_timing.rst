Flat timing and partition budgets
=================================

Release 1.2 (7ff2399)
---------------------

The own checks of ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 7ff2399, on the layouts of that build. The final stage's SPEF of both
levels now comes from OpenROAD's extraction, as sign-off extracts.

.. list-table:: Flat timing, 7ff2399
   :header-rows: 1

   * - Session
     - Worst (ps)
     - Part to top
     - Top to part
     - Top ports
     - Verdict
   * - func_ss, setup
     - 17.5
     - 232.2
     - 120.4
     - 17.5
     - pass
   * - func_ff, hold
     - 9.7
     - 18.9
     - 58.1
     - 9.7
     - pass
   * - shift_ss, setup
     - 471.8
     - 6091.2
     - 6167.7
     - 672.0
     - pass
   * - shift_ff, hold
     - 9.4
     - 18.9
     - 58.1
     - 9.4
     - pass

Inside each partition the worst setup is +17.5 ps and the worst hold +10.7 ps.
The top's port delays count from ``u_backend.u_cfar.profile[58][26]`` at
684.0 ps at SS (the top register nearest the mean of the top's registers).
The worst boundary setup is ``u_occ_station_b.out_param[0]`` into
``u_part2`` at +120.4 ps. Flat budgets pass in every group (latest input
``occ_cmd`` into ``u_part3`` at 291 ps against 310 ps;
``doc/budget_tables.rst``). ``signoff/pending`` is empty.

The layouts of b3600eb below are no longer the release's.

Layouts of b3600eb
------------------

The own checks of ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit b3600eb, on the layouts of that build:

.. list-table:: Flat timing, b3600eb
   :header-rows: 1

   * - Session
     - Worst (ps)
     - Part to top
     - Top to part
     - Top ports
     - Verdict
   * - func_ss, setup
     - -0.2 (1 endpoint)
     - 171.6
     - 67.6
     - -0.2
     - fail
   * - func_ff, hold
     - 9.6
     - 21.8
     - 77.1
     - 9.6
     - pass
   * - shift_ss, setup
     - 471.7
     - 5919.6
     - 5988.0
     - 671.4
     - pass
   * - shift_ff, hold
     - 9.6
     - 21.8
     - 73.1
     - 9.6
     - pass

Inside each partition the worst setup is +12.7 ps and the worst hold +10.9 ps.
The one miss is ``rpt_tready`` to ``u_backend.u_report.rpt_tdata[61]``, whose
port delay counts from ``u_backend.u_cfar.profile[48][29]`` at 733.5 ps (the
top register nearest the mean of the top's registers on the final stage's
SPEF); sign-off's slack check on the same layout reads the path at +9.6 ps.
The flat run reads the top by the final stage's SPEF, which is the router's
extraction. Flat budgets fail ``tone_valid`` (367 ps) and ``occ_cmd`` (368 ps)
into ``u_part2`` and ``u_part3`` against 310 ps (``doc/budget_tables.rst``).
Both misses are listed in ``signoff/pending``.

Release 1.1 (2eb9d2c)
---------------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 2eb9d2c ran
the own checks (``make own-checks``) on the layouts that its own build made
from an empty ``build/``. The tables are those that ``scripts/flat_report.py``
wrote for that run. Both checks pass: the worst flat setup is +9.9 ps at SS
(inside the partitions), the top's ports +11.9 ps, and every budget group
fits in all four contexts.

Flat timing
-----------

Worst slack in ps of each session, of the paths that cross a partition boundary by class, and of the paths that start or end at a top port or end in each partition.

========  =====  ======  ======  =========  ===========  ===========  ============  =======
session   check  wns_ps  tns_ps  violating  part_to_top  top_to_part  part_to_part  verdict
========  =====  ======  ======  =========  ===========  ===========  ============  =======
func_ss   setup  9.9     0.0     0          221.2        123.1        -             pass
func_ff   hold   10.3    0.0     0          36.3         72.9         -             pass
shift_ss  setup  452.5   0.0     0          6062.7       6135.0       -             pass
shift_ff  hold   10.3    0.0     0          36.3         72.9         -             pass
========  =====  ======  ======  =========  ===========  ===========  ============  =======

========  =========  =======  =======  =======  =======
session   top_ports  u_part0  u_part1  u_part2  u_part3
========  =========  =======  =======  =======  =======
func_ss   11.9       9.9      9.9      9.9      9.9
func_ff   10.3       10.8     10.8     10.8     10.8
shift_ss  669.7      6476.5   6481.3   6188.2   6135.0
shift_ff  10.3       10.8     10.8     10.8     10.8
========  =========  =======  =======  =======  =======

The top's port delays refer to the top register nearest the mean clock arrival of the top's own registers (top), in place of the register nearest the mean of every register in the flat netlist (flat), which the SDC's at_mean_arrival would take. Arrivals in ps, late at SS and early at FF.

========  ==========  =====  ============================================================  =======  =============================================  ======
session   clock       side   flat                                                          flat_ps  top                                            top_ps
========  ==========  =====  ============================================================  =======  =============================================  ======
func_ss   clk_core    late   u_backend.u_report.report_count[6]$_DFFE_PP_/CLK              746.8    u_fh_rx.in_progress$_DFFE_PP_/CLK              733.0
func_ss   clk_fabric  late   u_config_send.hold[43]$_DFFE_PP_/CLK                          101.9    u_config_send.hold[43]$_DFFE_PP_/CLK           101.9
func_ff   clk_core    early  u_part1/u_whiten.g_lane[2].u_lane.estimate[15]$_DFFE_PP_/CLK  375.2    u_backend.u_power.step_row[2][16]$_DFF_P_/CLK  361.3
func_ff   clk_fabric  early  u_ahb_regs.word[9]$_DFFE_PP_/CLK                              47.3     u_ahb_regs.word[9]$_DFFE_PP_/CLK               47.3
shift_ss  clk_core    late   u_backend.u_report.report_count[6]$_DFFE_PP_/CLK              746.8    u_fh_rx.in_progress$_DFFE_PP_/CLK              733.0
shift_ss  clk_fabric  late   u_config_send.hold[43]$_DFFE_PP_/CLK                          101.9    u_config_send.hold[43]$_DFFE_PP_/CLK           101.9
shift_ff  clk_core    early  u_part1/u_whiten.g_lane[2].u_lane.estimate[15]$_DFFE_PP_/CLK  375.2    u_backend.u_power.step_row[2][16]$_DFF_P_/CLK  361.3
shift_ff  clk_fabric  early  u_ahb_regs.word[9]$_DFFE_PP_/CLK                              47.3     u_ahb_regs.word[9]$_DFFE_PP_/CLK               47.3
========  ==========  =====  ============================================================  =======  =============================================  ======

func_ss (setup), worst boundary paths

===========  ========  ========================================  ====================================
class        slack_ps  startpoint                                endpoint
===========  ========  ========================================  ====================================
top_to_part  123.1     u_tone_station_a.out_data[33]$_DFF_P_/QN  u_part0/tone_data_port[33]$_DFF_P_/D
top_to_part  123.8     u_tone_station_a.out_data[33]$_DFF_P_/QN  u_part1/tone_data_port[33]$_DFF_P_/D
top_to_part  139.1     u_tone_station_a.out_data[36]$_DFF_P_/QN  u_part0/tone_data_port[36]$_DFF_P_/D
top_to_part  140.0     u_occ_station_b.out_cmd[1]$_DFF_P_/QN     u_part3/occ_cmd_port[1]$_DFF_P_/D
top_to_part  140.0     u_tone_station_a.out_data[36]$_DFF_P_/QN  u_part1/tone_data_port[36]$_DFF_P_/D
===========  ========  ========================================  ====================================

func_ff (hold), worst boundary paths

===========  ========  =================================  =====================================
class        slack_ps  startpoint                         endpoint
===========  ========  =================================  =====================================
part_to_top  36.3      u_part1/ret_data[49]$_DFFE_PP_/QN  u_ret_station1.out_data[49]$_DFF_P_/D
part_to_top  36.4      u_part0/ret_data[19]$_DFFE_PP_/QN  u_ret_station0.out_data[19]$_DFF_P_/D
part_to_top  39.0      u_part1/ret_data[18]$_DFFE_PP_/QN  u_ret_station1.out_data[18]$_DFF_P_/D
part_to_top  39.0      u_part1/ret_data[86]$_DFFE_PP_/QN  u_ret_station1.out_data[86]$_DFF_P_/D
part_to_top  39.2      u_part0/ret_data[23]$_DFFE_PP_/QN  u_ret_station0.out_data[23]$_DFF_P_/D
===========  ========  =================================  =====================================

shift_ss (setup), worst boundary paths

===========  ========  =======================================================  ============
class        slack_ps  startpoint                                               endpoint
===========  ========  =======================================================  ============
part_to_top  6062.7    u_part2/g_lane[2].u_lane.u_cmul.sum_im[22]$_DFF_P_/QN    scan_out[16]
part_to_top  6069.4    u_part2/g_lane[1].u_lane.u_cmul.carry_im[24]$_DFF_P_/QN  scan_out[17]
part_to_top  6085.9    u_part3/g_lane[2].u_lane.u_cmul.sum_im[22]$_DFF_P_/QN    scan_out[24]
part_to_top  6097.9    u_part3/g_lane[1].u_lane.u_cmul.carry_im[24]$_DFF_P_/QN  scan_out[25]
part_to_top  6111.5    u_part3/tone_data_port[61]$_DFF_P_/QN                    scan_out[26]
===========  ========  =======================================================  ============

shift_ff (hold), worst boundary paths

===========  ========  =================================  =====================================
class        slack_ps  startpoint                         endpoint
===========  ========  =================================  =====================================
part_to_top  36.3      u_part1/ret_data[49]$_DFFE_PP_/QN  u_ret_station1.out_data[49]$_DFF_P_/D
part_to_top  36.4      u_part0/ret_data[19]$_DFFE_PP_/QN  u_ret_station0.out_data[19]$_DFF_P_/D
part_to_top  39.0      u_part1/ret_data[18]$_DFFE_PP_/QN  u_ret_station1.out_data[18]$_DFF_P_/D
part_to_top  39.0      u_part1/ret_data[86]$_DFFE_PP_/QN  u_ret_station1.out_data[86]$_DFF_P_/D
part_to_top  39.2      u_part0/ret_data[23]$_DFFE_PP_/QN  u_ret_station0.out_data[23]$_DFF_P_/D
===========  ========  =================================  =====================================

FLAT TIMING PASS

Flat partition budgets
----------------------

Budgets from signoff/fpd_part.toml. A late figure must not exceed the budget's most, an early one must not fall below its least.

========  ==========  ===  ====  =======  =======  =======  =======  =========  =======
session   group       dir  side  u_part0  u_part1  u_part2  u_part3  budget_ps  verdict
========  ==========  ===  ====  =======  =======  =======  =======  =========  =======
func_ss   tone_valid  in   max   185      231      161      139      310        pass
func_ss   tone_data   in   max   260      259      239      240      310        pass
func_ss   tone_tag    in   max   201      200      192      193      310        pass
func_ss   occ_cmd     in   max   158      157      267      267      310        pass
func_ss   occ_param   in   max   263      262      224      224      310        pass
func_ss   rst_core_n  in   max   169      167      122      122      310        pass
func_ss   ret_valid   out  max   86       -        -        -        355        pass
func_ss   ret_data    out  max   255      258      95       91       355        pass
func_ss   sts_busy    out  max   83       108      119      111      355        pass
func_ss   sts_error   out  max   77       94       124      97       355        pass
func_ff   tone_valid  in   min   69       88       62       51       -15        pass
func_ff   tone_data   in   min   48       47       34       35       -15        pass
func_ff   tone_tag    in   min   55       54       40       41       -15        pass
func_ff   occ_cmd     in   min   58       57       105      105      -15        pass
func_ff   occ_param   in   min   60       59       43       44       -15        pass
func_ff   rst_core_n  in   min   65       64       47       48       -15        pass
func_ff   ret_valid   out  min   49       -        -        -        0          pass
func_ff   ret_data    out  min   23       23       36       40       0          pass
func_ff   sts_busy    out  min   50       65       84       79       0          pass
func_ff   sts_error   out  min   44       55       88       67       0          pass
shift_ss  tone_valid  in   max   185      231      161      139      3000       pass
shift_ss  tone_data   in   max   260      259      239      240      3000       pass
shift_ss  tone_tag    in   max   201      200      192      193      3000       pass
shift_ss  occ_cmd     in   max   158      157      267      267      3000       pass
shift_ss  occ_param   in   max   263      262      224      224      3000       pass
shift_ss  rst_core_n  in   max   169      167      122      122      3000       pass
shift_ss  ret_valid   out  max   86       -        -        -        3000       pass
shift_ss  ret_data    out  max   254      258      95       92       3000       pass
shift_ss  sts_busy    out  max   84       108      119      111      3000       pass
shift_ss  sts_error   out  max   77       95       125      96       3000       pass
shift_ff  tone_valid  in   min   69       88       62       51       0          pass
shift_ff  tone_data   in   min   48       47       34       35       0          pass
shift_ff  tone_tag    in   min   55       54       40       41       0          pass
shift_ff  occ_cmd     in   min   58       57       105      105      0          pass
shift_ff  occ_param   in   min   60       59       43       44       0          pass
shift_ff  rst_core_n  in   min   65       64       47       48       0          pass
shift_ff  ret_valid   out  min   49       -        -        -        0          pass
shift_ff  ret_data    out  min   23       23       36       40       0          pass
shift_ff  sts_busy    out  min   51       66       84       79       0          pass
shift_ff  sts_error   out  min   44       55       88       67       0          pass
========  ==========  ===  ====  =======  =======  =======  =======  =========  =======

Open in func_ss: u_part1/ret_valid (no load at the top), u_part2/ret_valid (no load at the top), u_part3/ret_valid (no load at the top).

FLAT BUDGETS PASS

Earlier run on the flow of f5c18d4
----------------------------------

``make own-checks`` on the layouts of commit f5c18d4 (the flow of that
commit, whose layouts up to the routed top are byte-identical to those of
release 1.0, with the ECO stage's trim of surplus hold cells and the unloaded
scan output buffers taken out). The tables are those that
``scripts/flat_report.py`` wrote for that run. The flat timing check is open
on two ``rpt_tready`` paths at SS (-4.0 ps, listed as ``flat_timing``); every
path across a partition boundary meets, and the budgets check passes.

Flat timing
-----------

Worst slack in ps of each session, of the paths that cross a partition boundary by class, and of the paths that start or end at a top port or end in each partition.

========  =====  ======  ======  =========  ===========  ===========  ============  =======
session   check  wns_ps  tns_ps  violating  part_to_top  top_to_part  part_to_part  verdict
========  =====  ======  ======  =========  ===========  ===========  ============  =======
func_ss   setup  -4.0    -4.4    2          221.3        123.1        -             fail
func_ff   hold   10.3    0.0     0          36.3         72.9         -             pass
shift_ss  setup  452.5   0.0     0          6062.6       6135.1       -             pass
shift_ff  hold   10.3    0.0     0          36.3         72.9         -             pass
========  =====  ======  ======  =========  ===========  ===========  ============  =======

========  =========  =======  =======  =======  =======
session   top_ports  u_part0  u_part1  u_part2  u_part3
========  =========  =======  =======  =======  =======
func_ss   -4.0       9.9      9.9      9.9      9.9
func_ff   10.3       10.8     10.8     10.8     10.8
shift_ss  669.7      6476.5   6481.3   6188.3   6135.1
shift_ff  10.3       10.8     10.8     10.8     10.8
========  =========  =======  =======  =======  =======

The top's port delays refer to the top register nearest the mean clock arrival of the top's own registers (top), in place of the register nearest the mean of every register in the flat netlist (flat), which the SDC's at_mean_arrival would take. Arrivals in ps, late at SS and early at FF.

========  ==========  =====  =============================================================  =======  =============================================  ======
session   clock       side   flat                                                           flat_ps  top                                            top_ps
========  ==========  =====  =============================================================  =======  =============================================  ======
func_ss   clk_core    late   u_backend.u_power.part_row[1][0][11]$_DFF_P_/CLK               751.8    u_fh_rx.in_progress$_DFFE_PP_/CLK              732.9
func_ss   clk_fabric  late   u_config_send.hold[43]$_DFFE_PP_/CLK                           101.9    u_config_send.hold[43]$_DFFE_PP_/CLK           101.9
func_ff   clk_core    early  u_part1/u_whiten.g_lane[2].u_lane.scratch[0][7]$_DFFE_PP_/CLK  375.2    u_backend.u_report.rpt_tdata[8]$_DFFE_PP_/CLK  364.5
func_ff   clk_fabric  early  u_ahb_regs.word[9]$_DFFE_PP_/CLK                               47.3     u_ahb_regs.word[9]$_DFFE_PP_/CLK               47.3
shift_ss  clk_core    late   u_backend.u_power.part_row[1][0][11]$_DFF_P_/CLK               751.8    u_fh_rx.in_progress$_DFFE_PP_/CLK              732.9
shift_ss  clk_fabric  late   u_config_send.hold[43]$_DFFE_PP_/CLK                           101.9    u_config_send.hold[43]$_DFFE_PP_/CLK           101.9
shift_ff  clk_core    early  u_part1/u_whiten.g_lane[2].u_lane.scratch[0][7]$_DFFE_PP_/CLK  375.2    u_backend.u_report.rpt_tdata[8]$_DFFE_PP_/CLK  364.5
shift_ff  clk_fabric  early  u_ahb_regs.word[9]$_DFFE_PP_/CLK                               47.3     u_ahb_regs.word[9]$_DFFE_PP_/CLK               47.3
========  ==========  =====  =============================================================  =======  =============================================  ======

func_ss (setup), worst boundary paths

===========  ========  ========================================  ====================================
class        slack_ps  startpoint                                endpoint
===========  ========  ========================================  ====================================
top_to_part  123.1     u_tone_station_a.out_data[33]$_DFF_P_/QN  u_part0/tone_data_port[33]$_DFF_P_/D
top_to_part  123.8     u_tone_station_a.out_data[33]$_DFF_P_/QN  u_part1/tone_data_port[33]$_DFF_P_/D
top_to_part  139.1     u_tone_station_a.out_data[36]$_DFF_P_/QN  u_part0/tone_data_port[36]$_DFF_P_/D
top_to_part  140.0     u_occ_station_b.out_cmd[1]$_DFF_P_/QN     u_part3/occ_cmd_port[1]$_DFF_P_/D
top_to_part  140.0     u_tone_station_a.out_data[36]$_DFF_P_/QN  u_part1/tone_data_port[36]$_DFF_P_/D
===========  ========  ========================================  ====================================

func_ff (hold), worst boundary paths

===========  ========  =================================  =====================================
class        slack_ps  startpoint                         endpoint
===========  ========  =================================  =====================================
part_to_top  36.3      u_part1/ret_data[49]$_DFFE_PP_/QN  u_ret_station1.out_data[49]$_DFF_P_/D
part_to_top  36.4      u_part0/ret_data[19]$_DFFE_PP_/QN  u_ret_station0.out_data[19]$_DFF_P_/D
part_to_top  39.0      u_part1/ret_data[18]$_DFFE_PP_/QN  u_ret_station1.out_data[18]$_DFF_P_/D
part_to_top  39.0      u_part1/ret_data[86]$_DFFE_PP_/QN  u_ret_station1.out_data[86]$_DFF_P_/D
part_to_top  39.2      u_part0/ret_data[23]$_DFFE_PP_/QN  u_ret_station0.out_data[23]$_DFF_P_/D
===========  ========  =================================  =====================================

shift_ss (setup), worst boundary paths

===========  ========  =======================================================  ============
class        slack_ps  startpoint                                               endpoint
===========  ========  =======================================================  ============
part_to_top  6062.6    u_part2/g_lane[2].u_lane.u_cmul.sum_im[22]$_DFF_P_/QN    scan_out[16]
part_to_top  6069.3    u_part2/g_lane[1].u_lane.u_cmul.carry_im[24]$_DFF_P_/QN  scan_out[17]
part_to_top  6085.8    u_part3/g_lane[2].u_lane.u_cmul.sum_im[22]$_DFF_P_/QN    scan_out[24]
part_to_top  6097.8    u_part3/g_lane[1].u_lane.u_cmul.carry_im[24]$_DFF_P_/QN  scan_out[25]
part_to_top  6111.5    u_part3/tone_data_port[61]$_DFF_P_/QN                    scan_out[26]
===========  ========  =======================================================  ============

shift_ff (hold), worst boundary paths

===========  ========  =================================  =====================================
class        slack_ps  startpoint                         endpoint
===========  ========  =================================  =====================================
part_to_top  36.3      u_part1/ret_data[49]$_DFFE_PP_/QN  u_ret_station1.out_data[49]$_DFF_P_/D
part_to_top  36.4      u_part0/ret_data[19]$_DFFE_PP_/QN  u_ret_station0.out_data[19]$_DFF_P_/D
part_to_top  39.0      u_part1/ret_data[18]$_DFFE_PP_/QN  u_ret_station1.out_data[18]$_DFF_P_/D
part_to_top  39.0      u_part1/ret_data[86]$_DFFE_PP_/QN  u_ret_station1.out_data[86]$_DFF_P_/D
part_to_top  39.2      u_part0/ret_data[23]$_DFFE_PP_/QN  u_ret_station0.out_data[23]$_DFF_P_/D
===========  ========  =================================  =====================================

FLAT TIMING FAIL: func_ss: setup WNS -4.0 ps over 2 endpoints

Flat partition budgets
----------------------

Budgets from signoff/fpd_part.toml. A late figure must not exceed the budget's most, an early one must not fall below its least.

========  ==========  ===  ====  =======  =======  =======  =======  =========  =======
session   group       dir  side  u_part0  u_part1  u_part2  u_part3  budget_ps  verdict
========  ==========  ===  ====  =======  =======  =======  =======  =========  =======
func_ss   tone_valid  in   max   185      231      161      139      310        pass
func_ss   tone_data   in   max   260      259      239      240      310        pass
func_ss   tone_tag    in   max   201      200      192      193      310        pass
func_ss   occ_cmd     in   max   159      157      267      267      310        pass
func_ss   occ_param   in   max   263      262      224      224      310        pass
func_ss   rst_core_n  in   max   169      167      122      122      310        pass
func_ss   ret_valid   out  max   86       -        -        -        355        pass
func_ss   ret_data    out  max   255      258      95       91       355        pass
func_ss   sts_busy    out  max   83       108      119      111      355        pass
func_ss   sts_error   out  max   77       94       124      97       355        pass
func_ff   tone_valid  in   min   69       88       62       51       -15        pass
func_ff   tone_data   in   min   48       47       34       35       -15        pass
func_ff   tone_tag    in   min   55       54       40       41       -15        pass
func_ff   occ_cmd     in   min   58       57       105      105      -15        pass
func_ff   occ_param   in   min   60       59       43       44       -15        pass
func_ff   rst_core_n  in   min   65       64       47       48       -15        pass
func_ff   ret_valid   out  min   49       -        -        -        0          pass
func_ff   ret_data    out  min   23       23       36       40       0          pass
func_ff   sts_busy    out  min   50       65       84       79       0          pass
func_ff   sts_error   out  min   44       55       88       67       0          pass
shift_ss  tone_valid  in   max   185      231      161      139      3000       pass
shift_ss  tone_data   in   max   260      259      239      240      3000       pass
shift_ss  tone_tag    in   max   201      200      192      193      3000       pass
shift_ss  occ_cmd     in   max   159      157      267      267      3000       pass
shift_ss  occ_param   in   max   263      262      224      224      3000       pass
shift_ss  rst_core_n  in   max   169      167      122      122      3000       pass
shift_ss  ret_valid   out  max   86       -        -        -        3000       pass
shift_ss  ret_data    out  max   254      258      95       91       3000       pass
shift_ss  sts_busy    out  max   83       108      119      111      3000       pass
shift_ss  sts_error   out  max   77       95       125      96       3000       pass
shift_ff  tone_valid  in   min   69       88       62       51       0          pass
shift_ff  tone_data   in   min   48       47       34       35       0          pass
shift_ff  tone_tag    in   min   55       54       40       41       0          pass
shift_ff  occ_cmd     in   min   58       57       105      105      0          pass
shift_ff  occ_param   in   min   60       59       43       44       0          pass
shift_ff  rst_core_n  in   min   65       64       47       48       0          pass
shift_ff  ret_valid   out  min   49       -        -        -        0          pass
shift_ff  ret_data    out  min   23       23       36       40       0          pass
shift_ff  sts_busy    out  min   51       66       85       79       0          pass
shift_ff  sts_error   out  min   44       55       88       67       0          pass
========  ==========  ===  ====  =======  =======  =======  =======  =========  =======

Open in func_ss: u_part1/ret_valid (no load at the top), u_part2/ret_valid (no load at the top), u_part3/ret_valid (no load at the top).

FLAT BUDGETS PASS

Earlier run on commit 0f8e71e
-----------------------------

``make PNR_THREADS=3 FLAT_JOBS=1 own-checks`` on commit 0f8e71e, on the final
layouts of that commit (the top from its ECO stage of 8ac1949). The top's
final netlist is timed with the partition's final netlist in its four places,
each level's SPEF from its final stage and the top's constraints, in one
session per mode and corner. The tables are the summaries that
``scripts/flat_report.py`` wrote. The flat timing check passes; the budgets
check fails as before on ``tone_data`` and ``tone_tag`` into ``u_part2`` and
``u_part3`` at FF (-6 and -7 ps against 0 ps), listed as
``partition_budgets``.

Worst slack in ps of each session, of the paths that cross a partition boundary by class, and of the paths that start or end at a top port or end in each partition.

========  =====  ======  ======  =========  ===========  ===========  ============  =======
session   check  wns_ps  tns_ps  violating  part_to_top  top_to_part  part_to_part  verdict
========  =====  ======  ======  =========  ===========  ===========  ============  =======
func_ss   setup  4.3     0.0     0          269.9        180.3        -             pass
func_ff   hold   10.1    0.0     0          33.6         14.4         -             pass
shift_ss  setup  454.0   0.0     0          6088.1       6311.9       -             pass
shift_ff  hold   10.1    0.0     0          33.6         14.4         -             pass
========  =====  ======  ======  =========  ===========  ===========  ============  =======

========  =========  =======  =======  =======  =======
session   top_ports  u_part0  u_part1  u_part2  u_part3
========  =========  =======  =======  =======  =======
func_ss   9.9        4.3      4.3      4.3      4.3
func_ff   10.1       13.5     13.5     13.5     13.5
shift_ss  655.2      6570.7   6574.1   6334.0   6311.9
shift_ff  10.1       13.5     13.5     13.5     13.5
========  =========  =======  =======  =======  =======

The top's port delays refer to the top register nearest the mean clock arrival of the top's own registers (top), in place of the register nearest the mean of every register in the flat netlist (flat), which the SDC's at_mean_arrival would take. Arrivals in ps, late at SS and early at FF.

========  ==========  =====  =========================================  =======  =========================================  ======
session   clock       side   flat                                       flat_ps  top                                        top_ps
========  ==========  =====  =========================================  =======  =========================================  ======
func_ss   clk_core    late   u_backend.u_cfar.valid[8]$_DFF_P_/CLK      738.9    u_tone_station_a.out_data[41]$_DFF_P_/CLK  700.9
func_ss   clk_fabric  late   u_ahb_regs.load_shift[3]$_SDFFE_PP1P_/CLK  129.4    u_ahb_regs.load_shift[3]$_SDFFE_PP1P_/CLK  129.4
func_ff   clk_core    early  u_config_receive.image[27]$_DFFE_PP_/CLK   380.8    u_backend.u_cfar.sum[8][23]$_DFF_P_/CLK    346.3
func_ff   clk_fabric  early  u_status_receive.image[30]$_DFFE_PP_/CLK   58.5     u_status_receive.image[30]$_DFFE_PP_/CLK   58.5
shift_ss  clk_core    late   u_backend.u_cfar.valid[8]$_DFF_P_/CLK      738.9    u_tone_station_a.out_data[41]$_DFF_P_/CLK  700.9
shift_ss  clk_fabric  late   u_ahb_regs.load_shift[3]$_SDFFE_PP1P_/CLK  129.4    u_ahb_regs.load_shift[3]$_SDFFE_PP1P_/CLK  129.4
shift_ff  clk_core    early  u_config_receive.image[27]$_DFFE_PP_/CLK   380.8    u_backend.u_cfar.sum[8][23]$_DFF_P_/CLK    346.3
shift_ff  clk_fabric  early  u_status_receive.image[30]$_DFFE_PP_/CLK   58.5     u_status_receive.image[30]$_DFFE_PP_/CLK   58.5
========  ==========  =====  =========================================  =======  =========================================  ======

Earlier run on the layout of a4513bb
------------------------------------

``make PNR_THREADS=4 FLAT_JOBS=1 flat-timing`` and the same with
``flat-budgets``, with the checks of 4284182, on the layout of a4513bb: the
partition's final stage of 06:59 and the top's final stage of 07:06, which is
read from its ECO stage. The top's final netlist is timed with the partition's
final netlist in its four places, each level's SPEF from its final stage and
the top's constraints, in one session per mode and corner. The tables below are
the excerpts that ``scripts/flat_report.py`` wrote for that run, cut to their
summaries.

Worst slack in ps of each session, of the paths that cross a partition boundary by class, and of the paths that start or end at a top port or end in each partition.

========  =====  ======  ======  =========  ===========  ===========  ============  =======
session   check  wns_ps  tns_ps  violating  part_to_top  top_to_part  part_to_part  verdict
========  =====  ======  ======  =========  ===========  ===========  ============  =======
func_ss   setup  1.2     0.0     0          269.2        181.1        -             pass
func_ff   hold   10.1    0.0     0          34.0         14.4         -             pass
shift_ss  setup  454.5   0.0     0          6086.9       6318.3       -             pass
shift_ff  hold   -32.4   -63.8   2          34.0         14.4         -             fail
========  =====  ======  ======  =========  ===========  ===========  ============  =======

========  =========  =======  =======  =======  =======
session   top_ports  u_part0  u_part1  u_part2  u_part3
========  =========  =======  =======  =======  =======
func_ss   1.2        4.3      4.3      4.3      4.3
func_ff   10.1       13.5     13.5     13.5     13.5
shift_ss  655.0      6572.1   6573.2   6333.9   6318.3
shift_ff  -32.4      13.5     13.5     13.5     13.5
========  =========  =======  =======  =======  =======

The top's port delays refer to the top register nearest the mean clock arrival of the top's own registers (top), in place of the register nearest the mean of every register in the flat netlist (flat), which the SDC's at_mean_arrival would take. Arrivals in ps, late at SS and early at FF.

========  ==========  =====  ========================================  =======  ============================================  ======
session   clock       side   flat                                      flat_ps  top                                           top_ps
========  ==========  =====  ========================================  =======  ============================================  ======
func_ss   clk_core    late   u_backend.u_power.p_valid$_DFF_P_/CLK     738.4    u_backend.u_cfar.profile[11][10]$_DFF_P_/CLK  701.9
func_ss   clk_fabric  late   u_ahb_regs.span[2]$_SDFFE_PP0P_/CLK       129.3    u_ahb_regs.span[2]$_SDFFE_PP0P_/CLK           129.3
func_ff   clk_core    early  u_backend.t0[6]$_DFFE_PP_/CLK             380.4    u_backend.u_cfar.prev[3][28]$_DFF_P_/CLK      346.0
func_ff   clk_fabric  early  u_status_receive.image[30]$_DFFE_PP_/CLK  58.4     u_status_receive.image[30]$_DFFE_PP_/CLK      58.4
shift_ss  clk_core    late   u_backend.u_power.p_valid$_DFF_P_/CLK     738.4    u_backend.u_cfar.profile[11][10]$_DFF_P_/CLK  701.9
shift_ss  clk_fabric  late   u_ahb_regs.span[2]$_SDFFE_PP0P_/CLK       129.3    u_ahb_regs.span[2]$_SDFFE_PP0P_/CLK           129.3
shift_ff  clk_core    early  u_backend.t0[6]$_DFFE_PP_/CLK             380.4    u_backend.u_cfar.prev[3][28]$_DFF_P_/CLK      346.0
shift_ff  clk_fabric  early  u_status_receive.image[30]$_DFFE_PP_/CLK  58.4     u_status_receive.image[30]$_DFFE_PP_/CLK      58.4
========  ==========  =====  ========================================  =======  ============================================  ======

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


Port reference
--------------

In the flat netlist the SDC's ``at_mean_arrival`` takes the register nearest
the mean clock arrival of every register, the partitions' included. The top's
own run sees the partitions as timing views, so its reference is the top
register nearest the mean of the top's own registers. The loading script reads
every port delay back after the SDC and issues it again with its own value
against that top register, so the flat run judges the ports as the top's own
run does. The clk_core reference moves from 738.4 ps to 701.9 ps late at SS and
from 380.4 ps to 346.0 ps early at FF. The clk_fabric reference is the same in
both, since no partition register is on clk_fabric.

The same layout timed with the checks of fa641e9, which keep the flat
reference, gives these port figures:

========  =====================  =====================
session   flat reference, ps     top reference, ps
========  =====================  =====================
func_ss   -35.3 (63 endpoints)   1.2
func_ff   3.1                    10.1
shift_ss  655.0                  655.0
shift_ff  2.0                    -32.4 (2 endpoints)
========  =====================  =====================

Every port meets setup at SS. The two hold misses in shift at FF run from
``scan_in[33]`` and ``scan_in[34]`` into the scan inputs of
``u_backend.u_power.part_row[3][0][1]`` and ``part_row[0][1][2]`` (-32.4 ps and
-31.4 ps), against an input delay of 0 ps from the reference's early clock at
346.0 ps. The flat reference arrived 34 ps later and hid them. The top's own
sign-off run shows the same path at -34.3 ps in its shift FF hold report, on the
layout of 0674c6f.

Register-to-register paths inside the partitions and across their boundaries do
not change with the reference, and the budget figures below are the same with
either (compared in func at SS and FF). Only the shift SS figures of paths that
start or end at a scan port move with it (part_to_top from 6125.9 to 6086.9 ps,
u_part3 from 6281.7 to 6318.3 ps).

Runs on bad inputs
------------------

Each of these must fail, and each did.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - a copy of the top's final netlist whose 176 clk_fabric registers have
       their clock pins tied to 0
     - FAIL, every session stops with "clk_fabric reaches no register of the
       top for the port reference"
   * - a copy of the functional SDC with one more input delay on the falling
       edge of clk_core (``fh_tlast``)
     - FAIL, every session stops with "the port delay ... can't be read back"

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
func_ss   rst_core_n  in   max   209      207      154      150      355        pass
func_ss   ret_valid   out  max   54       -        -        -        355        pass
func_ss   ret_data    out  max   252      249      148      155      355        pass
func_ss   sts_busy    out  max   56       42       107      142      355        pass
func_ss   sts_error   out  max   60       63       108      111      355        pass
func_ff   tone_valid  in   min   75       40       35       31       0          pass
func_ff   tone_data   in   min   37       35       -6       -7       0          fail
func_ff   tone_tag    in   min   40       38       -5       -6       0          fail
func_ff   occ_cmd     in   min   74       72       25       23       0          pass
func_ff   occ_param   in   min   57       55       2        1        0          pass
func_ff   rst_core_n  in   min   69       67       31       29       0          pass
func_ff   ret_valid   out  min   48       -        -        -        0          pass
func_ff   ret_data    out  min   31       29       76       79       0          pass
func_ff   sts_busy    out  min   50       41       89       122      0          pass
func_ff   sts_error   out  min   54       57       89       93       0          pass
shift_ss  tone_valid  in   max   225      141      164      184      3000       pass
shift_ss  tone_data   in   max   268      266      176      174      3000       pass
shift_ss  tone_tag    in   max   215      213      145      144      3000       pass
shift_ss  occ_cmd     in   max   267      265      195      194      3000       pass
shift_ss  occ_param   in   max   242      240      151      150      3000       pass
shift_ss  rst_core_n  in   max   209      207      154      150      3000       pass
shift_ss  ret_valid   out  max   53       -        -        -        3000       pass
shift_ss  ret_data    out  max   252      248      148      155      3000       pass
shift_ss  sts_busy    out  max   55       41       106      142      3000       pass
shift_ss  sts_error   out  max   60       63       107      109      3000       pass
shift_ff  tone_valid  in   min   75       40       35       31       0          pass
shift_ff  tone_data   in   min   37       35       -6       -7       0          fail
shift_ff  tone_tag    in   min   40       38       -5       -6       0          fail
shift_ff  occ_cmd     in   min   74       72       25       23       0          pass
shift_ff  occ_param   in   min   57       55       2        1        0          pass
shift_ff  rst_core_n  in   min   69       67       31       29       0          pass
shift_ff  ret_valid   out  min   48       -        -        -        0          pass
shift_ff  ret_data    out  min   31       29       76       79       0          pass
shift_ff  sts_busy    out  min   50       41       89       122      0          pass
shift_ff  sts_error   out  min   54       57       89       93       0          pass
========  ==========  ===  ====  =======  =======  =======  =======  =========  =======
