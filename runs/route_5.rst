Layout of the release 1.1 miss unit at the frozen outline
========================================================

The release 1.1 miss unit synthesizes to 72,130 cells against 87,873, so
the frozen outline holds less logic than before. This record covers the
layout runs that took the new netlist to GDS. The last one is ``make gds``
inside ``make signoff RECORD=--record`` in a clean clone of commit 43bb130,
on CPUs 7 to 14 with 8 threads (run signoff_6, ``runs/release_1_1.rst``).
The trial layouts ran from the working tree or from scratch clones with 4
threads, and are named below.

Flow changes
------------

Three changes to the flow came out of the first runs on the new netlist.

- The scan stitcher traces each scan flip-flop's clock back to a port. The
  miss unit's 128 new clock gates drive nets for which the database gave no
  driving pin, so the trace stopped at ``none`` and the placement stage
  failed on ``wait_entry``. The stitcher now takes the output pin on the net.
- The clock tree stage failed its own check on the scan enable tree
  (``a scan_en net drives 43 loads, over 24``). Its setup repair had taken
  buffers out of the tree where it reaches the clock gates, whose enable pins
  are timed against a clock that arrives ahead of the flip-flops' clock. The
  stage now sets placement's fan-out limit before its repair, and the tree
  kept 24 loads a net at most.
- The target density went from 0.55 to 0.50.

Placement density
-----------------

The smaller netlist fills 50.1% of the frozen core. At the old density of
0.55 the placer packed the cells of the south strip under the bank block
to that density again, as in the first trials of run route_4, and global
routing left overflow after repair. Two trials from the same placement
inputs, each run to the repaired global route:

.. list-table::
   :header-rows: 1

   * - target density
     - overflow after repair
     - where
     - setup at SS after repair
   * - 0.55 (working tree, commit 2c1161d)
     - 4 tracks on 4 edges
     - south strip near (84, 23) to (88, 29), and (154, 72)
     - +13.1 ps
   * - 0.52 (scratch)
     - 2 tracks on 2 edges
     - (111, 19) and (168, 86)
     - +5.2 ps
   * - 0.50 (scratch, then this run)
     - none
     - tightest area (123.1, 85.5) at 105% of what detailed routing fills
     - +6.4 ps

The 0.55 layout had otherwise finished at +18.3 ps. We kept 0.50, which
routes without overflow and still closes setup after the route.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS, func
     - hold WNS, func (SS, FF)
     - cells
   * - clock tree, before repair
     - -47.7 ps
     - -21.1 ps, -14.2 ps
     - 81,845
   * - clock tree, repaired
     - -11.5 ps
     - 16.4 ps, 13.0 ps
     - 86,981
   * - global route
     - +0.1 ps
     - -1.4 ps, -0.2 ps
     - 86,981
   * - global route, repaired
     - +6.4 ps
     - 20.4 ps, 13.0 ps
     - 88,432
   * - detailed route, repaired on extracted wires
     - +13.6 ps
     - 28.3 ps, 14.1 ps
     - 90,092
   * - final, after Vt recovery and ECO
     - +13.7 ps
     - 27.7 ps, 14.1 ps
     - 90,092

The figures are the flow's own timer on its own extraction; sign-off's are
in the release record. The shift mode kept more than 4.4 ns of setup slack
at every stage. The router left no marker, and 747,945 um of routed wire.
The ECO stage found no failing end, so it moved no clock; its incremental
route and extraction moved the slack by 0.1 ps. The Vt recovery returned 9,994 cells to LVT and
kept 3,916 of 13,910 candidates at SLVT.

Global routing found 936,047 um of wire against 1,048,367 um for 1.0.1,
with no overflow on any layer (usage 27.0%).

Hot spots and power tracks
--------------------------

The hot-spot stage ran the virus on the placed netlist: 45.99 mW, 22.50 mW
of it in the macros by their Liberty power, against 50.1 mW in the route_4
layout of 1.0.1. No 10.8 um tile of either net reached the 10.3 mV
threshold, so the stage added no straps and no vias, and the tree had no
tiles to keep its buffers out of. In 1.0.1 the stage had patched three VSS
tiles above the weight store's halo. Supply straps took these shares of the
tracks (over the MAC array, then the whole core):

.. list-table::
   :header-rows: 1

   * - layer
     - release 1.1
   * - M5
     - 7.3%, 10.3%
   * - M6
     - 14.4%, 14.1%
   * - M7
     - 11.3%, 11.5%

Sign-off then found 12.4 mV (1.96%) on VDD at the record buffer's supply pin
and 10.5 mV (1.67%) on VSS at a clock buffer of the west arm, at
(45.8, 140.4) um (``runs/release_1_1.rst``). The VSS figure is 1.1 mV worse
than that of 1.0.1, whose hot-spot straps covered the array's VSS rows. The
placement-stage analysis read this layout's VSS under the threshold, so no
strap went in. Both rails stay under the 15.1 mV bar.

Not checked here
----------------

The placement-stage drop analysis was not calibrated again on this layout;
the gap to sign-off is the one measured on the route_4 layout. DRC on seeds
2 to 5 passed on this layout (release record, DRC draws).
