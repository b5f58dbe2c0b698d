Top power mesh and bump feed
============================

The top's static drop was 6.5% on VDD and 12.6% on VSS against its 2% share,
and its V6 cuts broke the deck's 45 nm spacing. We found why VSS dropped
twice as much as VDD, made the M7 to M9 mesh denser, fed each bump over its
whole pad and spread the cuts of the channel rows' via stacks. The drop is
now 0.95% on VDD and 1.09% on VSS (0.88% and 0.69% with the partition's
new pin rows), and no V6 spacing marker is left.

Layouts
-------

Both layouts were built by ``make final-top`` from a copy of commit b277c15,
whose top flow is the same as that of 813a6d7, into scratch folders. The
second copy carries the grid and settings changes of this record and nothing
else. Work on the clock tree, placement and ECO scripts that was open in the
checkout is in neither layout: with it, the ECO stage stopped on ODB-0370
(a dont_touch port clock buffer).

Both tops were built against one copy of the partition's final views, taken
from ``build/fpd_part/final`` (stage stamp ``done.3d3b56dfe3ff8a05``) while the
partition was being rebuilt, so that the top and its abstract stayed in step.
Its own ``signoff --only power`` gave 82.9 mW, which the top runs take as
``macro_mw.fpd_part``. A partition of the current main must be measured again.

.. list-table::
   :header-rows: 1

   * - Layout
     - Grid
     - Folder
   * - before
     - M7 0.544 um every 10.8 um, M8 and M9 1.6 um every 25 um, one feed point a bump
     - ``/var/cache/fpd/tp/fpd_top_head``
   * - after
     - M7 every 5.4 um, M8 and M9 1.4 um every 5 um, 15 feed points under each 16 um pad
     - ``/var/cache/fpd/tp/fpd_top``

Why VSS dropped twice as much
-----------------------------

The four partitions take 332 mW of the top's 356 mW. Each partition's supply
pins are its M6 straps, each as long as the partition is wide, and the IR
analysis hands a pin's current to the middle of its shape. The current of all
four partitions therefore enters the top at one column, x = 131.76 um, the
worst place on both rails in every run.

* A VDD bump column stands at x = 132.33 um, 0.6 um from that column, with a
  bump over each partition every 50 um. Those bumps were the most loaded of
  the die (8.5 to 10.3 mA each).
* The nearest VSS bump columns stand at x = 144.83 um (13.1 um east) and
  94.83 um (36.9 um west), because the VSS lattice is offset by 12.5 um from
  the VDD lattice.
* The sideways path is a 1.6 um M8 strap every 25 um, about 8 squares over
  13 um. The M8 segments that cross x = 139 um over the partitions' leg
  carried 63.5 mA of VSS current, against 14.9 mA of VDD current.

The eight fewer VSS sites (78 against 86) matter little beside this: 15
bumps of each rail stand over every partition. The drop follows the length of
the sideways path, so VSS came out 1.9 times VDD. Moving the lattice could
only share that length between the rails. A dense M8 and M9 mesh shortens it
for both.

Changes
-------

* M7 straps every 5.4 um for each rail (was 10.8), so each rail crosses every
  partition pin of its own every 5.4 um. The partition's own drop analysis is
  fed at these landings.
* M8 and M9 straps of 1.4 um every 5 um for each rail, alternating every
  2.5 um (were 1.6 um every 25 um). Each rail covers 28% of both layers, and a
  16 um bump pad covers three straps of its rail.
* Each profile SRAM has its own M5 straps of 0.216 um every 2.16 um, joined to
  its M4 supply pins and to the M6 straps above. The core's M5 straps every
  10.8 um reached each SRAM only once or twice.
* The via stacks from M2 to M7 in the channel rows use a cut pitch of 80 nm.
  Without it, pdngen placed their top V6 cuts 66 nm apart (34 nm spacing).
* ``scripts/bump_sources.py`` writes the feed points into the ``[power]``
  section of ``signoff/fpd_top.toml`` from the top's DEF: 15 points 3 um apart
  on the three M9 straps of its rail under each pad, 1,290 on VDD and 1,170 on
  VSS. It stops when a pad does not cover exactly three straps of its rail,
  as on the DEF of the old grid, and on a missing file, an unreadable strap
  or a ``[power]`` section that does not parse after the rewrite.

Results
-------

``signoff run --only power,ir`` and ``--only slack,electrical`` with scratch
copies of ``signoff/fpd_top.toml`` that point to these layouts::

    before: fail drop/VDD: 5.0243 % (at most 2), 35.2 mV at u_part3 (131.76, 565.65)
            fail drop/VSS: 9.6894 % (at most 2), 67.8 mV at u_part0 (131.76, 79.65)
    after:  pass drop/VDD: 0.95143 % (at most 2), 6.66 mV at u_part2 (131.76, 403.11)
            pass drop/VSS: 1.0933 % (at most 2), 7.65 mV at u_part3 (131.76, 565.65)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Power (TT)
     - 355.7 mW
     - 355.7 mW
   * - Drop, VDD
     - 5.02%
     - 0.95%
   * - Drop, VSS
     - 9.69%
     - 1.09%
   * - Worst profile SRAM (SRAM 1), VDD and VSS
     - 25.6 mV and 39.8 mV
     - 6.19 mV and 4.81 mV
   * - V6.S.1-2-3 markers
     - 166,026
     - 0
   * - V7 and V8 width, spacing and enclosure markers
     - 0
     - 0
   * - Setup, func, SS
     - -7.7 ps (13 endpoints)
     - +19.1 ps
   * - Hold, FF
     - -1.5 ps (5 endpoints)
     - +10.5 ps
   * - Scan enable pins over 0.32 ns at SS
     - 447 (worst 0.417 ns)
     - 736 (worst 0.446 ns)

The worst place is still the partitions' middle column on both rails, but it
now stands out little: 0.5 mV above the worst SRAM on VDD and 2.8 mV on VSS.
Added to the partition's own drop (0.61% on VDD and 0.45% on VSS in its own
record, on another partition layout), both rails stay under 3%.

The DRC counts come from a run-time copy of the deck's V6 spacing rule and its
V7 and V8 rules, run by KLayout over the whole top GDS, flat in tiles of
100 um, so a marker on a tile border can count twice. The before column was
read on ``build/fpd_top/final`` of b277c15, whose grid is the same. The deck's
auxiliary rule V7.M8.AUX.2, which asks a V7 to be as wide as the M8 over it,
marks every cut under a wide M8 strap (253,120 before, 2,125,963 after). The
whole sign-off run on 0f8e71e did not report it.

Both layouts come from one netlist and one flow, so their setup and hold
differences are the placer's and router's response to the grid's tracks
rather than a property of the grid. Setup meets at SS with 19.1 ps, against
13.9 ps on the last committed layout. The scan enable slew, already a listed
miss, got worse (736 pins over the limit at SS, against 447), and its buffer
tree is outside this change.

Pin rows
~~~~~~~~

The partition's abstract now gives each M6 pin as a row of shapes about
5.4 um long (stage stamp ``done.87461a7177747cf9`` of ``build/fpd_part/final``).
The union of its supply shapes is the same as before. We ran the IR check
again on the "after" layout with that abstract's VDD and VSS pins put into
the partition's LEF of the layout, since a top built against the new
partition did not get through routing (see Not done)::

    pass drop/VDD: 0.88443 % (at most 2), 6.19 mV at u_profile_mem.g_macro[1].u_ram.u_macro (425.24, 143.376)
    pass drop/VSS: 0.687 % (at most 2), 4.81 mV at u_profile_mem.g_macro[1].u_ram.u_macro (425.24, 142.992)

The middle column no longer piles up. The partitions read 0.85 to 1.01 mV
there on both rails, and no M6 pin segment carries more than 0.12 mA, where
the segments next to the middle carried 1.4 mA before. The worst place is now
profile SRAM 1 on both rails.

Not done
--------

* A top built against the partition with the pin rows (``/var/cache/fpd/tp/fpd_top_rows``)
  stopped at the route stage's entry check, setup -79.3 ps at global route,
  with 1,118 ps of clock latency at the launching flop against 701 ps at the
  capturing one. Its ECO and final stages were not run, and its IR figures
  above come from the "after" layout with the new supply pins only.
* No whole sign-off run, flat timing or own check was made on either layout,
  and no ``drc`` beyond the rules above.
