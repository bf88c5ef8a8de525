In-flight count: layout from synthesis and sign-off
===================================================

The block's count of hits in flight took each result one cycle after it
transferred. ``rob`` registers the transfer as ``retire``, and ``coord_tag``
counted the result from there, so in the cycle after every result's edge the
count was one high. ``STATUS`` and the idle check of ``reg_file`` both read
that count. Two cases showed it at the ports:

- With 46 hits in flight and a hit accepted at every edge that gives a
  result, ``STATUS`` bits 7:0 read 47 on some reads instead of 46.
- With one hit in flight, ``CTRL`` written 0 since its acceptance, and a
  write of ``CTRL`` = 3 that takes effect at the edge after the result's
  transfer, the invalidate was refused and ``ERROR.refused`` set, although
  no hit was in flight and ``enable`` was 0.

Releases 1.0.1, 1.1 and 1.1.1 share the fault. ``STATUS`` and the idle check
now read the count less the registered ``retire`` pulse (commit b19022e).
The hit port's limit of 128 keeps the count alone, one high for that cycle,
so ``hit_ready`` is cycle for cycle as before.

Tests
-----

The bench has a new run, ``inflight`` (``tb/README.rst``, Hits in flight).
It holds 46, 10 and 100 hits in flight while every edge that takes a result
also takes a hit, reads ``STATUS`` back to back, and sweeps the release of
``res_ready`` over 48 points around a ``CTRL`` = 3 write. On the RTL before
the mend it failed in both cases:

.. code-block:: text

   BENCH FAIL: STATUS read 0000002f (first of 6 wrong reads of 89) with 46 hits in flight
   BENCH FAIL: ERROR 00000002 after an invalidate at edge 42675 with the last result at edge 42674, expected refused 0
   BENCH FAIL: 0 requests after an invalidate at edge 42675 with the last result at edge 42674, expected 2

On the mended RTL it passes, with sweep points on both sides of the case::

   inflight: invalidates with the last result before the edge before 23, at the edge before 2, at the same edge 2, after 21

The lockstep test now compares the current RTL with release 1.0.1 carrying
the same mend as a patch (``tests/cases/lockstep/inflight_mend.patch``), so
every comparison is exact again. A further run puts release 1.0.1 as shipped
beside the current RTL on the ``inflight`` run and accepts only the two
differences above: 16 ``STATUS`` reads one high, then ``ERROR.refused`` in
the release alone, then the tile request of the invalidate that the release
refused, where the run ends. A twelfth broken copy, the current RTL without
the mend, is rejected.

Two more bench changes came with this work. The minimum core resets of
``reset_core``, ``reset_both`` and ``hazards`` take the new minimum of the
interface note (Core reset), the longer of 8 ``clk_core`` cycles and 3
``clk_reg`` cycles, which is 16 edges at the rated periods. The power-on
resets now last past both minimums. Before, ``rst_reg_n`` was low at power-on
for 3 ``clk_reg`` edges, under its minimum of 4, and the bench judged the
register port's reset checks only from the fourth low edge on, so they stayed
off in 9 of the 11 runs. A copy of ``reg_port`` that holds ``reg_ack`` high
in reset passed ``allhit`` on the old bench and now fails it (``reg_ack high
in the register-port reset (entry edge 4, exit edge 0)``). All 11 runs pass
on the mended RTL with their FIGURE lines unchanged.

Layout
------

The RTL change reaches the layout, so it was built again from synthesis at
the frozen outline with the committed flow and settings. No ECO was needed,
and the flow's closing stage found no failing end. The first build ran in a
scratch clone of commit b19022e (run route_6, 8 threads, about 12 minutes
from synthesis to GDS); ``make signoff`` in signoff_8 built it again from a
clean checkout of c6f258c, and its synthesized netlist, placed DEF, final
DEF, netlist and SPEF are equal to route_6's byte for byte. The bench change
reran the hot-spot stage, whose database came out equal too.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS, func
     - hold WNS, func (SS, FF)
     - cells
   * - clock tree, before repair
     - -17.5 ps
     - -25.5 ps, -25.0 ps
     - 80,072
   * - clock tree, repaired
     - +18.6 ps
     - 23.0 ps, 13.0 ps
     - 85,930
   * - global route
     - +9.9 ps
     - -1.5 ps, -8.9 ps
     - 85,930
   * - global route, repaired
     - +8.9 ps
     - 29.5 ps, 13.0 ps
     - 87,293
   * - detailed route, repaired on extracted wires
     - +18.0 ps
     - 34.3 ps, 14.0 ps
     - 88,808
   * - final, after Vt recovery and the closing stage
     - +17.7 ps
     - 34.0 ps, 14.0 ps
     - 88,808

These are the layout tool's own figures. Global routing ended with 6 gcell
edges one track over the adjusted capacity (3 on M2, 1 on M3, 2 on M4), all
with free tracks, against none on the release 1.1 layout. Four lie at (130,
14) to (133, 18) um and two at (112, 45) um, in the south strip under the
bank block. We started
detailed routing with them, and it left no marker. The hot-spot stage found
no tile over 9.12 mV on either rail and added nothing. The Vt recovery
returned 10,122 cells to LVT and kept 5,437 at SLVT.

Sign-off
--------

``make signoff RECORD=--record`` ran in a fresh clone of commit c6f258c
beside the locked limits, with an empty build folder and an empty HOME
(run signoff_8). The flow ran on CPUs 0 to 6 with 8 threads, and the
sign-off command with ``-j 4`` on any core, while the sign-off of route_6
and a mutant draw shared the machine. The target took 98 minutes in all, 76
of them in the sign-off command, and ended with exit 0.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 1318 s
   PASS  slack        36 of 36 items passed, 1338 s
   PASS  coverage     3 of 3 items passed, 1580 s
   PASS  ir           2 of 2 items passed, 2734 s
   PASS  drc          3 of 3 items passed, 4309 s
   PASS  mutants      2 of 2 items passed, 4554 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pattie_ndc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed after it: floorplan and scan targets (50.2%
of the frozen core at placement), scan shift through all 16 chains,
four-state reset on RTL and netlist, SLVT share (7.2%) and the drop map. The
views read-back passed, and both of its cases were rejected. ``make
lockstep`` passed 29 of 29, and ``make units`` passed 8 of 8 benches and
rejected the three bad clock gate models. The sign-off of route_6, made
earlier on the same layout with the bench before the ``inflight`` run and
without the lock beside it, had ended in ``SIGNOFF PASS`` with its ``record``
check passing 22 of 22 against signoff_7's figures.

The command's mutant draw is the one of release 1.1.1: 27 of 30 and 19 of 20
control, with the same survivors 2, 7, 21 and 97. Seed 2 (run mut27_seed2,
``--only mutants --seed 2`` on the same RTL and bench) caught 27 of 30 and
20 of 20, with the same survivors 13, 14 and 28. Each keeps its test or
proof (``tb/README.rst``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1.1 (signoff_7)
     - signoff_8
   * - synthesized cells
     - 72,119
     - 71,344
   * - placed cells, cell area
     - 90,092, 12,340 um2
     - 88,808, 12,261 um2
   * - utilization at placement
     - 50.3%
     - 50.2%
   * - setup, func, SS, TT, FF
     - 17.3, 123.8, 178.8 ps
     - 24.1, 137.0, 194.2 ps
   * - worst hold (FF, both modes)
     - 13.0 ps
     - 13.4 ps
   * - shift setup at SS
     - 4,489 ps
     - 4,553 ps
   * - virus power, of it macros, leakage
     - 70.9, 42.4, 2.9 mW
     - 70.8, 42.3, 2.8 mW
   * - static drop, VDD and VSS
     - 12.4 mV, 10.5 mV
     - 12.4 mV, 9.9 mV
   * - routed wire, SLVT share
     - 747,945 um, 8.3%
     - 741,264 um, 7.2%
   * - timed endpoints
     - 48,439
     - 48,439
   * - lines and branches covered
     - 98.1%, 98.4%
     - 98.1%, 98.4%
   * - bench FIGURE lines
     - 12.00, 32.00, 30, virus window 18,802.9 to 21,292.5 ns
     - the same

The VDD drop stays at the record buffer's supply pin. The VSS drop moved to
a clock buffer at (91.4, 79.9) um and fell by 0.6 mV.

Not run
-------

- The power-up order of the resets, which the interface note now states, and
  the register-port reset's minimum in core cycles were settled by reading
  the RTL. No test drives a core reset that ends before ``rst_reg_n`` falls.

DRC draws
---------

After signoff_8, ``--only drc`` ran on its GDS with seeds 2 to 5, each with
its own output folder. Every draw passed with no judged marker, and the
stock markers left unjudged were 89,274, 89,729, 88,917 and 86,708. ``make
drc-windows`` counted 116 of the die's 580 windows in each of the five
draws and 279 in all of them together, so 301 windows were checked by none.

Random start
------------

The random-start probe (``tests/probes/random_start.sh``, outside CI and
sign-off) ran on this RTL after signoff_8, with the ``inflight`` run added
to its list: all 88 gated runs passed (11 tests x 8 seeds), and without the
gate 66 of 88 stopped on miss unit and register port assertions in the
first clock edges, as they did on the 1.0.1 RTL (60 of 80).

Pictures
--------

``doc/layout.png`` is drawn by ``make picture`` from route_6's final
database, whose DEF equals signoff_8's, and ``doc/ir_map.png`` is the drop
map that ``make signoff`` wrote in signoff_8 (``scripts/ir_map.py``).
