Layout with the denser power grid
=================================

The drop on the signoff_2 layout was 3.94% on VDD and 3.52% on VSS against
2.4%. Two causes were found, and this run carries the fix for both. It is
``make gds`` on the frozen RTL and outline, from the floorplan on (synthesis
unchanged), on CPUs 7 to 14 with 8 threads.

Cause of the drop
-----------------

The drop analysis of signoff_2 was run again by hand on its own database, with
its instance powers, changing one thing at a time.

- Sign-off fed each net at one 1.6 um square on each M9 strap under a pad, so
  about 13 mA a pad entered through a few squares. Fed over the strap pieces
  under the whole 16 um pad, which is where the pad lands, the drop fell to
  2.81% (VDD) and 2.47% (VSS). The strap pieces are the block's supply pins
  already, so the generated feed-point list was dropped and sign-off now feeds
  each net over its pins.
- The rest sat on the way down from M8 to the rails. The grid was then rebuilt
  on the same placement with other strap settings:

.. list-table::
   :header-rows: 1

   * - straps (pitch in um)
     - M8 and M9 mesh
     - VDD
     - VSS
   * - M5, M6, M7 at 10.8 (signoff_2)
     - 1.6 um on 8 um
     - 2.81%
     - 2.47%
   * - as above
     - 1.5 um on 5 um
     - 2.44%
     - 2.24%
   * - as above
     - 2.0 um on 6.25 um
     - 2.38%
     - 2.12%
   * - M5 at 5.4
     - 1.6 um on 8 um
     - 2.80%
     - 1.93%
   * - M5 and M6 at 5.4
     - 1.6 um on 8 um
     - 2.08%
     - 1.47%
   * - M7 at 5.4
     - 1.6 um on 8 um
     - 2.57%
     -
   * - M6 and M7 at 5.4
     - 1.6 um on 8 um
     - 2.33%
     - 2.07%
   * - all three at 5.4
     - 1.6 um on 8 um
     - 1.60%
     - 1.23%
   * - all three at 5.4, M7 0.288 um wide
     - 1.6 um on 8 um
     - 1.88%
     - 1.40%

A wider mesh did little, and denser straps on M5 and M6 did most. The worst
VDD points were macro supply pins (the record buffer in the north-west
corner, the weight store, bank 0), which reach the core grid through M6. The
last row was taken, since it keeps the M7 strap metal of before and spreads
it over twice the straps. With the
new layout and the old instance powers, the same analysis read 1.79% (VDD)
and 1.44% (VSS).

Timing
------

The straps took 4% of the M5 tracks, 10% of M6 and 5% of M7, and the layout
came out slower than freeze_1 before its ECO. The set index registers of the
lookup and of the allocate stage (``lk_set``, ``prev_set``) launch into some
35 gates of the miss unit as before, now into 81 ends after finish.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS
     - TNS
     - FF hold WNS
     - cells
   * - tree, repaired
     - -67.5 ps
     - -1,681 ps
     - 10.0 ps
     - 102,820
   * - global route, repaired
     - -44.9 ps
     - -3,014 ps
     - 10.2 ps
     - 103,905
   * - finish (extracted)
     - -19.9 ps
     - -339.6 ps
     - 10.9 ps
     - 106,747
   * - ECO, first version
     - -9.5 ps
     - -156.7 ps
     - 10.9 ps
     - 107,324
   * - ECO, final
     - 0.5 ps
     - 0
     - 10.9 ps
     - 107,368

Global route ended with 11 tracks of overflow on 11 edges, and detailed
routing left no marker. The first ECO version moved launchers one level up
the tree only where the upper net kept the tree's 55 ps slew, and most of the
set index registers stayed put. The final ECO adds three things:

- an end that misses with at least 35 ps of setup slack onward is clocked
  through an added BUFx4f on its leaf net (76 ends);
- a launcher whose upper net has no slew left goes to an added BUFx12f on the
  upper buffer's input net (2 buffers, 24 registers, 56 to 98 ps earlier);
- registers on port paths are left alone, because sign-off holds them within
  30 ps of the mean clock arrival.

The figures are the layout tool's own extraction. A first sign-off attempt
on this layout stopped at once, because an added buffer and its net had one
name and the netlist reader refused it. The names differ now, and the final
ECO ran again.
