Closure at the causes: allocate compares, lighter grid, hot spots
=================================================================

The signoff_3 layout passed, but its setup at SS held by 5.5 ps only through
a clock-skew ECO, its SLVT share sat at 31.8%, and its grid was dense
everywhere. This run closes timing at the cause of the misses, builds the
lightest base grid that passed the route_3 trials and adds straps only over
hot spots of the power virus. It is ``make gds`` with the flow files of
commit 5225395, on CPUs 7 to 14 with 8 threads. The trial layouts named below
ran in scratch folders with 4 threads.

Setup at its cause
------------------

At finish, before the clock ECO, the signoff_3 layout missed by 19.9 ps on
81 ends. Every failing path started at a set index register (``lk_set`` of
the lookup stage or ``prev_set`` of the allocate stage). The worst one,
split from the report on extracted wires:

.. list-table::
   :header-rows: 1

   * - part of the path
     - signoff_3, ``prev_set[2][2]`` to ``retry_pending``
     - this run, ``prev_new[1]`` to ``entry_way[19][0]``
   * - clock to Q
     - 70.8 ps
     - 72.2 ps
   * - logic
     - 26 cells, 636.4 ps
     - 22 cells, 658.5 ps
   * - buffers and inverters for fan-out
     - 8 cells, 153.2 ps
     - 6 cells, 116.5 ps
   * - wires
     - 30.6 ps
     - 14.9 ps
   * - launch against capture clock
     - 40.8 ps late (12.6 ps given back)
     - 48.4 ps late
   * - slack
     - -19.9 ps
     - +21.6 ps

Logic depth was the cause, with fan-out second and wires negligible. The
first seven gates were the set compare against the previous lookup, the
select of that lookup's tag and the 16-bit tag compare, all ahead of the
allocate decision. Both lookups sit one stage earlier in the coordinate and
tag unit, so that unit now registers the compares (plan, Allocate stage) and
96 flip-flops fewer remain. The bench passed 14 of 14 on the change. With it
the worst path of the layout at finish is a port path (``fill_valid`` to
``fill_ready``, +15.2 ps), and the miss unit's worst end has +21.6 ps.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - trial
     - overflow after repair
     - tightest area
     - setup after repair
   * - bank block flush with the arm's east edge, density 0.62
     - 68 tracks on 61 edges
     - inner corner (136, 86)
     - -3.7 ps
   * - 4 um corner gap
     - 18 tracks
     - south strip (95, 18)
     - +5.7 ps
   * - with routability-driven placement
     - 10 tracks
     - south strip (95, 21)
     - +12.4 ps
   * - and density 0.58
     - 6 tracks
     - bank 2 channel (80, 62)
     - +11.4 ps
   * - and density 0.55
     - none
     - 101%
     - +10.9 ps

The first overflow sat in a column at the inner corner: the bank block ran
flush to the arm's east core edge, so wires between the arms passed a 2.7 um
gap beside bank 7 or crossed bank 6 on M6 alone. Halving the macro-grid M5
straps changed nothing (61 against 63 edges on the same database), so the
gap was widened. The rest sat in the south strip under the bank block, where
the placer had packed the tag and miss logic to its target density. This run
has the last row's settings and routed with no overflow.

Power grid and hot spots
------------------------

The base grid is M5 and M6 at 5.4 um and M7 at 10.8 um (0.544 um wide), the
lightest row of the route_3 trials that passed in every region, with macro
grids at 1.08 um. The hot-spot stage ran the virus on the placed netlist
(50.1 mW, 22.5 mW of it in the macros) and found three VSS tiles over
10.3 mV, in the rows just above the weight store's halo, and none on VDD:

.. list-table::
   :header-rows: 1

   * - net
     - tile (um)
     - worst drop
   * - VSS
     - 270.0 to 280.8, 54.0 to 64.8
     - 11.27 mV
   * - VSS
     - 280.8 to 291.6, 54.0 to 64.8
     - 11.27 mV
   * - VSS
     - 259.2 to 270.0, 54.0 to 64.8
     - 10.89 mV

The worst nodes lay on the VSS rail of the row boundary at y = 54.0 um,
which the M5 straps, cut by the macro's halo, fed from one side only. The
stage added six VSS strap pieces and 266 vias over the three tiles and ran
the analysis again (drop by region and net, in mV, placed design):

.. list-table::
   :header-rows: 1

   * - net
     - bank block
     - array
     - rest
     - macro pins
   * - VDD before and after
     - 6.08
     - 7.87
     - 8.63
     - 8.79
   * - VSS before
     - 7.70
     - 8.22
     - 11.27
     - 7.54
   * - VSS after
     - 7.70
     - 6.32
     - 7.63
     - 7.54

``doc/hotspots_vss_before.png`` and ``doc/hotspots_vss_after.png`` are the
stage's VSS maps (scale to the 15.1 mV bar, the 10.3 mV threshold marked,
pads outlined). The tree builder moved four clock buffers out of the tiles,
and none stood in one after legalization.

Supply straps took these shares of the tracks (array, which here includes
the weight store's macro grid, and whole core):

.. list-table::
   :header-rows: 1

   * - layer
     - signoff_3, final
     - this run, before the spots
     - this run, after the spots
   * - M5
     - 7.5%, 7.8%
     - 11.7%, 10.3%
     - 11.8%, 10.3%
   * - M6
     - 14.1%, 14.1%
     - 14.3%, 14.1%
     - 14.3%, 14.1%
   * - M7
     - 14.6%, 13.8%
     - 11.9%, 11.5%
     - 12.1%, 11.6%

M5 rose over the array and the core by the denser macro grids (the weight
store lies in the array's box), and M7 gave back a fifth of its tracks.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS
     - FF hold WNS
     - cells
   * - tree, repaired
     - 10.0 ps
     - 13.0 ps
     - 102,859
   * - global route, repaired
     - 2.2 ps
     - 13.0 ps
     - 104,094
   * - finish (extracted)
     - 15.2 ps
     - 13.2 ps
     - 105,939
   * - ECO and Vt recovery
     - 15.1 ps
     - 13.2 ps
     - 105,939

Finish met setup at SS before the ECO, so the ECO moved no clock pin. The Vt
recovery put 10,437 cells back to LVT and returned 5,072, and the SLVT share
fell to 6.8% of 105,939 logic cells. Detailed routing left no marker.

What failed on the way
----------------------

- The first hot-spot pass cut a VSS strap to a 23 nm piece where it ended at
  the weight store's halo; the stage's connectivity check stopped it.
- The second pass binned the rail at y = 54.0 um into the tile below, since
  54.0 / 10.8 falls just short of 5 in floating point, strapped the wrong
  tiles and left the drop at 11.26 mV. The third strapped the right tiles
  but only within them, and the rail on their lower edge got no via stack.
- Twice, two clock buffers stood in tiles after legalization, which pushed
  them back from a place inside the weight store's halo.

Not checked here: the figures are the layout tool's; sign-off's own run is
signoff_4.
