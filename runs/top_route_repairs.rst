Top layout with the whitening repairs
=====================================

``make final-top`` in clean clones, with the partition of commit 23648a3
(g in Q6.9) built by the same make. The top's RTL is that of ae2b28a. Figures
are the flow's own (SS setup, hold the worse of SS and FF, placement
parasitics up to the tree, global-route parasitics, then extraction).

The top stopped at its routed stage: global routing left 19 gcell boxes one
track over (20 tracks on 20 edges, none short of tracks), against an entry
limit of 16. Eleven boxes lie at the east end of channel B, x 254.8 to 260.5 um
and y 477.7 to 490.2 um, among the stations of ``u_part2`` and ``u_part3``.
Hold repair had put about 800 buffers in that corner (300 after the tree),
against 14 in a run with the partition of ed3ae5e, on the return paths from
the partitions into their stations. The tree builder reaches the partition pins
at 375 ps (SS) and the stations at up to 891 ps, so at FF a station register
is clocked about 120 ps after the partition's own registers (partition pin 277
ps plus 133 to 171 ps inside, against 569 ps), and each return bit needs about
six buffers.

.. list-table:: Top stages, commit 23648a3 with two changes tried
   :header-rows: 1

   * - Run
     - Tree latency (ps, SS)
     - Cells after tree, global route
     - Overflow boxes
     - Routed setup, hold (ps)
     - ECO setup, hold (ps)
   * - Release 1.1 layout rebuilt (391b312)
     - 331 to 727
     - 37,010, 39,141
     - 6
     - not run
     - not run
   * - As built, limit 16
     - 406 to 812
     - 39,002, 44,482
     - 19, stopped
     - not run
     - not run
   * - Sink clusters of at most 32
     - 396 to 790
     - 38,378, 42,948
     - 11
     - +2.3, not read
     - -15.5, +10.2
   * - As built, limit 20 (df5e5cf)
     - 406 to 812
     - 39,002, 44,482
     - 19
     - +4.2, +10.0, router violations 0
     - +16.4, +10.0

Smaller sink clusters spread the tree and kept fewer hold buffers, but the ECO
stage ended 15.5 ps short of setup, so the tree stays as the builder makes it.
With the entry limit at 20 the detailed router absorbed all 19 boxes and left
no violation, so df5e5cf sets the limit to 20. The limit still stops a global
route with more.

Sign-off's slack check on that layout
-------------------------------------

``signoff run signoff/fpd_top.toml --only slack,electrical`` with its own
``--out`` on the layout of df5e5cf (20 minutes)::

    PASS  electrical   13 of 13 items passed, 1213 s
    FAIL  slack        33 of 36 items passed, 1213 s
      fail setup/func/SS: -0.023174 ns (at least 0), u_ret_station2.out_busy$_DFF_P_/QN
        to u_occ_ctrl.busy$_DFF_P_/D; 4 of 22070 endpoints miss, by 0.05582 ns in all
      fail hold/func/FF: -0.008078 ns (at least 0), fh_tlast to
        u_fh_rx.in_progress$_DFFE_PP_/D; 19 of 22063 endpoints miss, by 0.04005 ns in all
      fail hold/shift/FF: -0.007535 ns (at least 0), fh_tlast to
        u_fh_rx.in_progress$_DFFE_PP_/D; 19 of 22098 endpoints miss

The router's timer read the same setup path at +28.1 ps. The difference sits
in the clock: sign-off reaches the station's register at 910 ps and the router
at 869 ps, and both go through ``wire4246``, a buffer in channel B whose net
runs about 160 um down the strip to ``clkbuf_7_2_0_clk_core`` at the notch
corner (113 ps through that buffer at sign-off). The ports' registers of the
fronthaul hang on the same branch, so at FF sign-off clocks them 84 ps after
the port reference, where the router's port groups had placed them near it;
hence the hold misses on ``fh_tdata``, ``fh_tlast`` and their kin. The other
four setup misses are the return stations' outputs into the combiner and the
occasion control.

Two tree changes were tried on the same inputs, each with its ECO stage:
buffers at most 60 um apart (latency 491 to 783 ps, 39,222 cells, ECO stage
-14.9 ps on ``rpt_tready`` to the report registers) and at most 100 um apart
(latency 445 to 761 ps, 39,070 cells, overflow 6, ECO stage -7.3 ps on
``rpt_tready`` to ``beat[2]``). Neither closes at the router's own figures, so
neither went to sign-off.

ECO on the routed database
--------------------------

Since 80492fc the ECO stage splits listed clock nets and pads listed
registers before its first extraction, and the top's settings list the net
from ``wire4246`` to ``clkbuf_7_2_0_clk_core``, with a ``BUFx6f`` at
(265.0, 416.0) in the strip, and one ``BUFx2`` in front of each of three
fronthaul registers. Both tries ran on the layout of df5e5cf:

.. list-table:: Sign-off's slack check on the top
   :header-rows: 1

   * - Layout
     - ECO stage, router's timer
     - Sign-off setup, SS
     - Sign-off hold, FF
   * - df5e5cf
     - +16.4, +10.0 ps
     - -23.2 ps, 4 endpoints
     - -8.1 ps, 19 endpoints
   * - Clock net split
     - +18.0, +10.1 ps
     - met
     - -2.4 ps, 3 endpoints (``fh_tvalid``, ``fh_tdata[13]``, ``fh_tdata[34]``)
   * - Split and three hold pads (80492fc)
     - +18.5, +10.1 ps
     - +2.0 ps (36 of 36 items met)
     - +1.8 ps

The three padded paths keep 84 to 149 ps of setup at SS. On the padded
layout sign-off's clock check still fails (``signoff run ... --only
slack,clocks``, 33 minutes)::

    FAIL  clocks       13 of 16 items passed, 1949 s
      fail port_skew/func/SS/clk_core: 0.041294 ns (at most 0.03545),
        u_fh_rx.in_data[51]$_DFF_P_/CLK at 0.7302, mean 0.6889;
        59 of 146 port registers over
      fail port_skew/func/TT/clk_core: 0.03958 ns, 51 of 146 over
      fail port_skew/func/FF/clk_core: 0.03626 ns, 21 of 146 over

The fronthaul's port registers hang on the split branch, and sign-off still
reads them up to 41 ps after the mean clock arrival, where the ECO stage's
port groups, balanced on the router's extraction, read them within 24 ps.

Two changes on top of the padded layout were tried for the skew, neither
landed:

* A BUFx12f at the split (9e69b46, reverted in the next commit): ECO stage
  +18.4 and +10.1 ps, then sign-off's slack check failed hold at FF on 20
  fronthaul inputs (-3.2 ps, ``fh_tuser[6]`` to ``u_fh_rx.in_user[6]``); its
  clock check was not reached.
* The ECO stage's port window at 12 ps instead of 24: the stage itself ended
  with hold at -5.7 ps by the router's timer, so it went no further.

``runs/fpd_top_final_80492fc.png`` is the final stage's picture of the padded
layout, built from the clock tree stage on with the flow files of 80492fc in a
copy of the df5e5cf build. The names in the settings hold for the tree of this layout alone, and a change upstream of the
ECO stage needs the list read again. On the padded layout the own checks pass
but flat-budgets (listed in ``signoff/pending``), and both final netlists are
equivalent to the RTL.

Not done: the tree's late stations were not moved toward the partitions'
latency, which is what the flat-budgets miss comes from. The top has 44,525 cells after the ECO stage, 5,076 more than release
1.1 (39,449), nearly all of them hold buffers.

Extraction and the port register balance
----------------------------------------

Why the router's timer and sign-off disagreed on the fronthaul's port
registers was read on the final layout of the padded tree above (flow files
of 80492fc), at SS, one corner a session, with the top's SDC:

.. list-table:: Clock arrival at the 146 port registers, midpoint of early and late (ps)
   :header-rows: 1

   * - Extraction, timer
     - clk_core mean of all registers
     - Port registers
   * - The router's extraction, the router's timer (as the ECO stage read it)
     - 685.4
     - 672.3 to 713.0
   * - The router's extraction written and read back as SPEF (also with its
       exact pricing, a 50 ohm merge limit or a 0.1 fF coupling threshold)
     - 685.4
     - unchanged
   * - OpenROAD's extraction with the platform's rules and cut resistance,
       OpenROAD's timer
     - 688.9
     - 674.4 to 730.2
   * - The same SPEF, the router's timer
     - 688.9
     - within 0.2 ps of the row above

Sign-off's clock check on that layout gave 730.2 ps at
``u_fh_rx.in_data[51]`` against a mean of 688.9 ps, the third row exactly.
Along that register's clock path the two extractions part at two trunk nets,
from ``clkbuf_3_0_0_clk_core`` (wire delay 32.6 against 24.2 ps) and from
``clkbuf_4_1_0_clk_core``, whose totals of resistance and capacitance agree
within 5%; from there on the register is 18.3 ps later on OpenROAD's. By
group, the fronthaul's registers sat 28 to 41 ps after the mean on OpenROAD's
extraction and 14 to 28 ps after it on the router's, inside the ECO stage's
24 ps window.

Since b3600eb the top's ECO stage extracts in OpenROAD
(``flow/rcx_extract.tcl``) for its port reference, its port register
balance and its reports; a late group that has no delay buffer to lose takes
its clock from the net one tree level up. The router's repair rounds still
use the router's extraction, and they move the groups: in the first try the
balance left the fronthaul within 23 ps of the mean, and after the repair
rounds of the second try the same groups sat 28 to 35 ps after it, because
the coupling on the trunk net from ``wire4246`` to the split buffer had grown
from 5.7 to 13.8 fF with the repairs' new neighbours. So after the repair
rounds the stage balances the groups again and runs one more repair on
OpenROAD's extraction (setup aim 8 ps), then routes what that changed.

.. list-table:: ECO stage on the top routed with the flow files of 80492fc
   :header-rows: 1

   * - ECO stage
     - Its last figures, OpenROAD's extraction
     - Sign-off, ``--only slack,clocks``
   * - 80492fc (balance on the router's extraction)
     - not read
     - slack pass, setup +2.0 ps, hold +1.8 ps; port skew 41.3 ps, fail
   * - Balance on OpenROAD's extraction, repair rounds after it
     - setup -17.9 ps (channel B stations into ``u_occ_ctrl``), hold +3.8 ps;
       port registers within 22.5 ps (SS) and 23.3 ps (FF) of the mean
     - not run
   * - b3600eb: the same, then a second balance and a last repair on
       OpenROAD's extraction
     - setup +2.8 ps, hold +9.5 ps; port registers within 21.1 ps (SS) and
       30.6 ps (FF)
     - slack pass (36 of 36), setup +3.2 ps at SS, hold +8.1 ps at FF;
       clocks pass (16 of 16), port skew 33.8 ps against 35.45 ps

The second balance raised all ten fronthaul groups one tree level, and its
estimate (the stage delay given up, about 30 ps) put them near the mean; they
landed 13 to 21 ps after it at SS and 20 to 31 ps after it at FF, since the
estimate leaves out the ten loads that the upper net gains. The port skew
margin at sign-off is 1.7 ps.

Two changes to the tree stage were tried on the same inputs and did not land:

* The tree builder with ``-max_skew 70``: the tree came out with latencies of
  392 to 811 ps (406 to 812 before), and by the placement estimate the
  channel B stations still sat 130 ps after the mean. Stopped after the
  tree stage.
* Leaves whose registers sit over 40 ps after the mean fed again from higher
  up the tree, as the port groups are (13 leaves: the combiner, the occasion
  control, the fronthaul and the channel B stations). The tree stage then
  missed setup by 57.2 ps in the back end (``u_backend.below_neighbour``,
  ``fh_tready``, the CFAR), registers that the builder had clocked late for
  their own paths, and global routing ended at -23.3 ps on fronthaul inputs,
  under the route stage's floor of -20 ps, so the route stage stopped.

``runs/fpd_top_final_b3600eb.png`` is the final stage's picture of the top of
b3600eb; a clean clone of b3600eb built the same ECO stage byte for byte.

The bus stations' leaves at the mean
------------------------------------

The tree builder's H-tree reaches the east end of channel B through a branch
that runs from channel B down the strip to the notch corner, where five
stacked buffers (levels 8 to 12 at x 271 um, y 353 um) feed leaves that run
back up about 127 um to the stations. On the ECO layout of b3600eb the
registers of ``u_ret_station3`` were clocked 922.8 ps after the clock port at
SS through that branch, 181 ps after the mean of all registers. Since
da0b67f the tree stage finds the registers that launch into or capture from
the partitions' pins (901 registers, all of them in the eight stations), and
each leaf that clocks mainly those and sits more than 60 ps after the mean,
midway between the corners at the placement estimate, takes the latest net
above it that brings it inside that window. On the working tree of da0b67f
four leaves moved (``clkbuf_leaf_79`` to ``82``, from +70 to +81 ps to +28 to
+36 ps, all onto ``clknet_11_10_0_clk_core``), and the branch they left kept
its other loads. The partitions' views of that commit come from OpenROAD's
extraction (1 to 4 ps later than before on the tree path).

.. list-table:: Clock arrival after the mean of all registers at SS, OpenROAD's extraction of the ECO stage, midpoint of early and late (ps)
   :header-rows: 1

   * - Registers
     - b3600eb, mean, latest
     - da0b67f, mean, latest
   * - ``u_tone_station_b``
     - +68.4, +181.9
     - +80.5, +83.2
   * - ``u_occ_station_b``
     - +78.3, +182.0
     - +78.2, +83.2
   * - ``u_ret_station2``
     - +131.1, +182.3
     - +61.5, +83.5
   * - ``u_ret_station3``
     - +181.0, +182.4
     - +42.5, +43.6
   * - ``u_tone_station_a``, ``u_occ_station_a``, ``u_ret_station0``, ``u_ret_station1``
     - +0.6 to +5.2, up to +10.7
     - +5.5 to +10.3, up to +17.0

.. list-table:: Top stages of da0b67f (working tree; a clean clone built the same)
   :header-rows: 1

   * - Stage
     - Setup, hold (ps)
     - Cells
   * - Clock tree
     - +0.7, +1.8
     - 37,599
   * - Global route
     - -21.9, -6.7 (ten SE block paths, combiner to a profile SRAM through hold
       and slew buffers); 11 boxes over
     - 38,900
   * - Detailed route
     - +1.1, +10.8; 0 router violations
     - 39,029
   * - ECO (OpenROAD's extraction)
     - +17.8, +10.2; port registers within 16.5 ps (SS) and 12.4 ps (FF) of
       the mean, no port group moved
     - 39,073

The top has 5,530 fewer cells after its ECO stage than on b3600eb (44,603),
nearly all of them hold buffers on the return paths. Global route ended under
the route stage's old floor of -20 ps, so the floor is -25 ps since da0b67f;
detailed routing and its repair took the top to +1.1 ps. The ECO stage no
longer splits a clock net or pads three fronthaul registers by name: on this
tree its port balance moved no group. Those two steps stand in
``flow/eco_listed_patches.tcl``, outside the build.

On the working tree, ``make flat-timing`` passed (func setup +17.3 ps at SS,
top ports +17.3 ps, hold +10.2 ps at FF) and ``make flat-budgets`` passed
(latest input 291 ps, ``occ_cmd`` into ``u_part3``, against 310 ps).

Slew on sign-off's timer
------------------------

Sign-off's electrical check failed on the top of 5911d63 (the tree of da0b67f)
with four pins over 0.32 ns, all on one net: ``_34810_``, an INVx1 at
(345.0, 20.3) um, drives ``_34811_`` beside it and ``_34991_`` and
``_35588_`` at (283.7, 186.3) um through about 230 um of wire (19.3 fF).
OpenROAD's timer on OpenROAD's SPEF read 331.5 ps at ``_34991_/B``, as
sign-off did; the router's timer on the same SPEF read 41 ps, so no repair
had seen the net. Since 7ff2399 the ECO stage runs ``flow/rcx_slew.tcl`` in
OpenROAD on its extraction before the last repair: each driver of a pin over
290 ps takes the next size of its cell with twice its drive, and its nets are
routed again; after the last extraction a pin over 320 ps stops the stage.
Run on the final DEF and SPEF of 5911d63, the script listed exactly those
four pins (331.5, 329.0, 329.0 and 328.2 ps). In the working tree of 7ff2399
the shift pass took ``_34810_`` to INVx2, after which no pin read over 290 ps;
the ECO stage ended at setup +17.9 ps and hold +10.2 ps with 39,074 cells,
and ``make flat-timing`` (func setup +17.5 ps, hold +9.4 ps) and ``make
flat-budgets`` (latest input 291 ps against 310 ps) passed.
