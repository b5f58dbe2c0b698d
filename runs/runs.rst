Runs
====

One row per run that decided something. Setup figures are at SS with 5%
derates and 21 ps of setup uncertainty; placement and global-route figures use
ideal clocks. Hold is the worse of SS and FF. Area is standard-cell area
without the SRAMs. A dash means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router DRC
     - Cells
     - Area (um2)
   * - flow 4f60fcd, 8 lanes (lanes.rst)
     - fpd_part
     - placement
     - -326.3
     - -264,700
     - -
     - -
     - -
     - 152,709
     - 21,674
   * - flow 838be48, 4 lanes (part_placement.rst)
     - fpd_part
     - placement
     - -64.5
     - -19,000
     - -
     - -
     - -
     - 91,542
     - -
   * - flow 838be48 (top_placement.rst)
     - fpd_top
     - placement
     - -451.9
     - -15,768
     - -
     - -
     - -
     - 31,921
     - 5,179
   * - RTL 0f5a8c0 (part_placement.rst)
     - fpd_part
     - placement
     - +13.1
     - 0
     - -
     - -
     - -
     - 84,795
     - 12,607
   * - CI run on f99ac11 (top_placement.rst)
     - fpd_top
     - placement
     - -27.1
     - -72
     - -
     - -
     - -
     - 32,236
     - 5,252
   * - route run on f99ac11 (part_route.rst)
     - fpd_part
     - clock tree
     - -0.6
     - -0.6
     - +10.0
     - -
     - -
     - -
     - -
   * - route run on f99ac11 (part_route.rst)
     - fpd_part
     - global route
     - -5.7
     - -5.7
     - +10.3
     - 0
     - -
     - -
     - -
   * - route run on f99ac11 (part_route.rst)
     - fpd_part
     - detailed route
     - +6.3
     - 0
     - +10.5
     - 0
     - 19
     - 90,983
     - -
   * - route run on ad4434b (part_route.rst)
     - fpd_part
     - detailed route
     - +2.6
     - 0
     - +13.7
     - 0
     - 0
     - 90,178
     - 13,155
   * - CI run on f1a4933
     - fpd_part
     - final
     - +2.6
     - 0
     - +13.7
     - 0
     - 0
     - 90,178
     - 13,155
   * - CI run on f1a4933
     - fpd_top
     - placement
     - -11.9
     - -22.6
     - -
     - -
     - -
     - 32,143
     - 5,245

   * - make final-part on 5d63a91 (part_signoff.rst)
     - fpd_part
     - final
     - +4.3
     - 0
     - +13.5
     - 0
     - 0
     - 90,637
     - 13,198
   * - make final-top on 0674c6f (top_route.rst)
     - fpd_top
     - global route
     - +3.6
     - 0
     - +3.9
     - 2
     - -
     - -
     - -
   * - make final-top on 0674c6f (top_route.rst)
     - fpd_top
     - final
     - +3.5
     - 0
     - +9.6
     - 2
     - 0
     - 39,427
     - 6,883
   * - make final-top on 8ac1949, ECO stage (top_route.rst)
     - fpd_top
     - final
     - +17.4
     - 0
     - +10.7
     - -
     - 0
     - 40,025
     - 6,925
   * - flow 5a9644f, scan chains stitched after the timing-driven placement (closure_trials.rst)
     - fpd_top
     - ECO
     - -3.8
     - -5.9
     - 10.2
     - 12
     - 0
     - -
     - -
   * - sign-off on fb80300, whole run (part_signoff.rst)
     - fpd_part
     - sign-off, FAIL (record), electrical open
     - 16.1
     - 0
     - 10.6
     - -
     - 0
     - 75,704 synthesized
     - 13,010
   * - release run on 161e9dd, make signoff from a clean clone (part_signoff.rst)
     - fpd_part
     - sign-off, PASS
     - 16.1
     - 0
     - 10.6
     - -
     - 0
     - 75,704 synthesized
     - 13,010
   * - release run on 161e9dd, make signoff from a clean clone (top_signoff.rst)
     - fpd_top
     - sign-off, FAIL (structure, gatesim), slack open
     - -11.9
     - -151.9
     - 9.9
     - -
     - 0
     - 31,237 synthesized
     - 6,875
   * - flow of f5c18d4, whole run in a worktree (top_signoff.rst)
     - fpd_top
     - sign-off, FAIL (slack)
     - -9.1
     - -44.9
     - 9.9
     - -
     - 0
     - 31,237 synthesized
     - 6,873
   * - flow 5f02f3d, signoff --only slack,electrical,clocks in a worktree (closure_trials.rst)
     - fpd_top
     - sign-off checks, pass
     - 6.1
     - 0
     - 9.9
     - -
     - 0
     - -
     - -
   * - sign-off run on 2eb9d2c, make signoff from a clean clone (part_signoff.rst)
     - fpd_part
     - sign-off, PASS
     - 16.1
     - 0
     - 10.6
     - -
     - 0
     - 75,704 synthesized
     - 13,010
   * - sign-off run on 2eb9d2c, make signoff from a clean clone (top_signoff.rst)
     - fpd_top
     - sign-off, PASS
     - 6.1
     - 0
     - 9.9
     - -
     - 0
     - 31,237 synthesized
     - 6,899
   * - release 1.1, signoff run --release on 2eb9d2c in the same clone (part_signoff.rst)
     - fpd_part
     - release, PASS
     - 16.1
     - 0
     - 10.6
     - -
     - 0
     - 75,704 synthesized
     - 13,010
   * - release 1.1, signoff run --release on 2eb9d2c in the same clone (top_signoff.rst)
     - fpd_top
     - release, PASS
     - 6.1
     - 0
     - 9.9
     - -
     - 0
     - 31,237 synthesized
     - 6,899
   * - make signoff --record on df5e5cf, clean clone (part_signoff.rst)
     - fpd_part
     - sign-off, PASS
     - 17.7
     - 0
     - 10.7
     - -
     - 0
     - 80,982 synthesized
     - 13,537
   * - flow on df5e5cf, ECO stage (top_route_repairs.rst)
     - fpd_top
     - ECO
     - 16.4
     - 0
     - 10.0
     - 19 boxes at global route
     - 0
     - 44,525
     - -
   * - signoff --only slack,electrical on the layout of df5e5cf (top_route_repairs.rst)
     - fpd_top
     - sign-off slack, FAIL
     - -23.2
     - -55.8
     - -8.1
     - -
     - -
     - -
     - -
   * - signoff --only slack,clocks on the padded layout of 80492fc (top_route_repairs.rst)
     - fpd_top
     - sign-off slack PASS, clocks FAIL (port skew 41.3 ps)
     - 2.0
     - 0
     - 1.8
     - -
     - -
     - -
     - -
   * - flow on b3600eb, ECO stage on OpenROAD's extraction (top_route_repairs.rst)
     - fpd_top
     - ECO
     - 2.8
     - 0
     - 9.5
     - 19 boxes at global route
     - 0
     - 44,603
     - -
   * - make signoff --record on b3600eb, clean clone (part_signoff.rst)
     - fpd_part
     - sign-off, PASS
     - 17.7
     - 0
     - 10.7
     - -
     - 0
     - 80,982 synthesized
     - 13,537
   * - make signoff --record on b3600eb, clean clone (top_signoff.rst)
     - fpd_top
     - sign-off, PASS
     - 3.2
     - 0
     - 8.1
     - -
     - 0
     - 31,372 synthesized
     - 7,314
   * - flow on da0b67f, ECO stage, bus stations' leaves at the mean (top_route_repairs.rst)
     - fpd_top
     - ECO
     - 17.8
     - 0
     - 10.2
     - 11 boxes at global route
     - 0
     - 39,073
     - -
   * - make signoff --record on 5911d63, clean clone, stopped (top_signoff.rst)
     - fpd_top
     - sign-off FAIL: electrical (slew, 4 pins); slack, clocks, lvs pass
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - flow on 7ff2399, ECO stage with the slew check (top_route_repairs.rst)
     - fpd_top
     - ECO
     - 17.9
     - 0
     - 10.2
     - 11 boxes at global route
     - 0
     - 39,074
     - -
   * - make signoff --record on 7ff2399, clean clone (part_signoff.rst)
     - fpd_part
     - sign-off, PASS
     - 17.7
     - 0
     - 10.7
     - -
     - 0
     - 80,982 synthesized
     - 13,537
   * - make signoff --record on 7ff2399, clean clone (top_signoff.rst)
     - fpd_top
     - sign-off, PASS
     - 18.4
     - 0
     - 9.2
     - -
     - 0
     - 31,372 synthesized
     - 6,961
   * - signoff --release on 7ff2399, same clone (top_signoff.rst)
     - fpd_top
     - release sign-off, PASS (29 passed)
     - 18.4
     - 0
     - 9.2
     - -
     - 0
     - 31,372 synthesized
     - 6,961
   * - signoff --release on 7ff2399, same clone (part_signoff.rst)
     - fpd_part
     - release sign-off, PASS (28 passed)
     - 17.7
     - 0
     - 10.7
     - -
     - 0
     - 80,982 synthesized
     - 13,537
