Layout trials after the first whole runs
========================================

The whole runs on 0f8e71e left the top with five listed misses (drc, ir,
electrical, clocks, levels). We tried fixes for each on scratch layouts built
from branch ``top-grid-next`` (4d63cef) and from variants of it, and one fix of
the partition. None of these layouts is on main yet: each trial fixed its
target and broke setup elsewhere. The whole runs of this session were made
again on the layouts of main.

Top trials
----------

All top trials kept the netlist and floorplan of main and changed the grid,
the scan enable tree and the port register groups.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - T1
     - M8 and M9 straps every 5 um for each rail (1.4 um), bump pads of
       16 um as feed points, V6 cuts of the rail stacks at an 80 nm pitch,
       scan enable tree by location, port register groups of at most 8
     - ``signoff --only ir``: 2.41% VDD and 2.43% VSS (was 6.5% and 12.6%),
       worst at profile SRAM 1; partitions 1.7% to 2.1%. A KLayout run of the
       deck's V6 spacing rule alone on the whole GDS: no marker. Scan enable
       slew with the case analysis lifted, by the router's timer on extracted
       wires: no pin over 0.32 ns. Global route +9.0 ps; ECO stage -49.3 ps
       (rpt_tready into rpt_tdata)
   * - T4
     - T1, and the port register groups set again on extracted wires in the
       ECO stage (delay buffers added or taken away, or one level higher)
     - Port registers -36.1 to -1.3 ps from the mean at SS, -9.3 to +13.4 ps
       at FF; ECO stage -169.7 ps on rpt_tready into rpt_tdata
   * - T5
     - T4, groups within 20 ps left alone and the constraints read again
       after the edits
     - Port registers -26.8 to +33.9 ps at SS; ECO stage -174.3 ps on the
       same paths
   * - T7 (4d63cef)
     - T1 with the port groups of main, M7 straps every 5.4 um for each rail,
       M5 straps of 0.216 um every 2.16 um over the profile SRAMs
     - Global route -32.2 ps on rpt_tready into rpt_tdata; the route stage's
       entry check stopped it

In every trial the worst setup paths run from ``rpt_tready`` into the
``rpt_tdata`` registers, which are port registers on the group buffers. The
input's budget counts from the port reference's late arrival, and the capture
takes the register's early arrival, which the 5% derate puts about 80 ps apart
at SS (600 ps against 684 ps at ``rpt_tdata[10]`` in T1). The same input also
feeds port registers that the trials hung later than the reference, and the
tree stage's hold repair for those put delay buffers on the shared input path
(three to seven per path in T1 to T7). The committed layout happened to keep
those paths at +13.9 ps. The next layout needs every register behind
``rpt_tready`` on one group, so that its hold and setup ends share one clock
arrival, before the fixes above can land.

Partition trial
---------------

The SRAM row one site west (outer channel 7.95 um, 69da040) cleared M4.S.2: the
deck's rule alone found 66 marked edges in the partition GDS of main and none
in the trial's. Its whole sign-off run failed slack (-11.6 ps at SS from
``tone_data[0]`` into its port register, 5 endpoints) and electrical (20
repair buffer inputs at 0.334 ns against 0.32 ns), which the layout of main
passes, and read 18.1% and 18.8% of IR drop. The change was reverted
(9d6da80).

Not run
-------

No whole run, flat timing or own check was made on any trial layout. The IR
figures of T1 took the partition's power of its earlier run.
