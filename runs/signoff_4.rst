Fourth sign-off run, from a clean checkout
==========================================

``make signoff RECORD=--record`` in a fresh clone of commit 9dc53b7, with an
empty build folder and an empty HOME, from synthesis on, on CPUs 7 to 14
with 8 threads for the flow and ``-j 4`` for the sign-off command. The flow
rebuilt the layout of the route_4 record in 14 minutes; its final DEF is
byte for byte the one of the working checkout. The sign-off command then ran
whole in 130 minutes and ended in ``SIGNOFF PASS``. The project's own checks
passed after it (floorplan and scan targets, scan shift through 16 chains,
four-state reset on RTL and netlist, SLVT share, drop map), and so did the
hand-off views and their read-back, which ``make signoff`` now runs too. The
run wrote ``runs/signoff.csv``.

The clone stood outside the folder that holds the locked limits, so ``lock``
had nothing to compare (N/A). The limits file is the locked one with the
outline goals; CI's ``lock`` check compares it on each landing.

Most of the 130 minutes went to one timing session of the ``exceptions``
check in func at SS, which ran about 90 minutes on one core. In signoff_3
the whole check had passed 55 minutes into the run. The cause was not
looked into.

Verdicts
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2189 s
   PASS  ir           2 of 2 items passed, 2483 s
   PASS  drc          3 of 3 items passed, 4527 s
   PASS  mutants      2 of 2 items passed, 5219 s
   PASS  exceptions   3 of 3 items passed, 7424 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pattie_ndc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The other checks passed as well: design, bench, coverage, gatesim, size,
equiv, rtl, structure, crossings, macros, grid, placement, routing, power,
lvs, corners, parasitics, clocks, electrical, sdc, constrained. The goals
include the frozen outline (die area 53,867.2 um2, 283.392 x 190.080 um).

Before and after
----------------

Sign-off's own extraction, 5% OCV; signoff_3 is the layout of route_3.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_3
     - signoff_4
   * - setup WNS, func SS
     - 5.5 ps (after a clock-skew ECO)
     - 16.1 ps (finish met setup before the ECO)
   * - setup WNS, func TT and FF
     - 139.3 ps, 191.9 ps
     - 133.0 ps, 193.6 ps
   * - setup WNS, shift
     - 4,571 ps or more
     - 4,476 ps or more
   * - hold WNS, FF (both modes)
     - 10.2 ps
     - 13.1 ps
   * - hold WNS, SS and TT
     - 29.1 ps, 17.7 ps
     - 34.9 ps, 22.0 ps
   * - global route overflow
     - 11 tracks
     - none
   * - drop, VDD (bank block, array, rest)
     - 10.3, 11.8, 11.8 mV
     - 10.0, 11.4, 13.3 mV
   * - drop, VSS (bank block, array, rest)
     - 8.7, 6.0, 8.3 mV
     - 8.9, 7.4, 9.4 mV
   * - worst drop
     - 1.87% VDD, 1.39% VSS
     - 2.11% VDD, 1.49% VSS (bar 2.4%)
   * - M5, M6, M7 strap tracks over the array
     - 7.5%, 14.1%, 14.6%
     - 11.8%, 14.3%, 12.1%
   * - SLVT share
     - 31.8%
     - 6.8% of 105,939 logic cells
   * - power of the virus window
     - 78.4 mW (leakage 5.0)
     - 75.6 mW (leakage 3.0, macros 42.3, clock 5.7)
   * - placed cells, cell area
     - 107,368, 14,666 um2
     - 105,939, 14,212 um2
   * - clock skew, port skew, clock slew
     - 81.5 ps, 14.4 ps, 39.6 ps
     - 18.3 ps, 7.6 ps, 43.1 ps
   * - mutants, all and control
     - 100%, 90%
     - 100%, 95%

The worst VDD point is the record buffer's supply pin in the north-west
corner (13.29 mV), 1.8 mV under the bar, and the worst VSS point a clock
buffer of the core tree (9.40 mV). The drop map of this run is
``doc/ir_map.png``. The strap track share over the array is the hot-spot
stage's own measure (route_4), whose array box takes in the weight store's
macro grid.

The one surviving control mutant is in the register port (``~ack_seen``);
``tb/README.rst`` gives the proof that it is equivalent within the register
handshake. The pin-count mutant of signoff_3 is now caught by the bench.

Estimates
---------

The drop, the power and the timing of paths through the macros rest on the
typical-only SRAM models and the specification's macro power, which
sign-off adds to the macros' Liberty power. They are estimates.
