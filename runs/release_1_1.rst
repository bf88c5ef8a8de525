Release 1.1
===========

Release 1.1 recovers the miss unit's area and power at the frozen outline.
It is the commit of the main branch that completes this record. Its figures come
from ``make signoff RECORD=--record`` in a fresh clone of commit 43bb130,
cloned beside the locked limits, testbench and reference model so that
``lock`` compared all seven locked files, with an empty build folder and an
empty HOME (run signoff_6). The release run was made with ``--release`` on
that same clone and build, with its own output folder, after ``make signoff``
had ended. The commits after 43bb130 change notes, records and tests only.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - command
     - time
     - verdict
   * - signoff_6
     - ``make signoff RECORD=--record``: flow from synthesis, whole sign-off,
       own checks, views and read-back, lockstep test
     - 78 min in all, 64 min of it sign-off
     - ``SIGNOFF PASS``, 28 passed; own checks and lockstep passed; the
       views read-back failed on the shift mode (Open), so the target ended
       with exit 2
   * - release_1_1
     - ``signoff run signoff/pattie_ndc.toml --release -j 4 --out
       build/signoff/release_1_1``
     - 61 min
     - ``SIGNOFF PASS``, 29 passed

Verdict lines:

.. code-block:: text

   signoff_6:
   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3380 s
   PASS  mutants      2 of 2 items passed, 3594 s
   PASS  exceptions   3 of 3 items passed, 3810 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pattie_ndc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   release_1_1:
   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3428 s
   PASS  mutants      2 of 2 items passed, 3642 s
   PASS  exceptions   3 of 3 items passed, 3522 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pattie_ndc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``record`` check compared 22 figures with ``runs/signoff.csv`` as
signoff_6 wrote it. The ``lock`` check found 0 of 7 locked files missing or
changed in both runs. The
project's own checks in signoff_6 passed: floorplan (frozen outline, 50.3%
of its core at placement, upper band 66%), scan shift through all 16 chains,
four-state reset on the RTL and the netlist, SLVT share (8.3%) and the drop
map. ``make lockstep`` passed 26 of 26 in the same target.

Against release 1.0.1
---------------------

Sign-off figures of signoff_5 (release 1.0.1) and signoff_6, both with the
power virus at SS. Placed cells and cell area leave out the taps and
fillers, as sign-off counts them.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0.1
     - 1.1
     - change
   * - synthesized cells
     - 87,862
     - 72,119
     - -17.9%
   * - placed cells
     - 105,939
     - 90,092
     - -15.0%
   * - placed cell area
     - 14,212 um2
     - 12,340 um2
     - -13.2%
   * - registers
     - 13,558
     - 11,406
     - -15.9%
   * - virus power, total
     - 75.6 mW
     - 70.9 mW
     - -6.3%
   * - virus power, macros
     - 42.3 mW
     - 42.4 mW
     - +0.2%
   * - virus power, logic (total less macros)
     - 33.3 mW
     - 28.4 mW
     - -14.6%
   * - of which sequential, combinational, clock tree
     - 16.3, 11.3, 5.7 mW
     - 12.4, 11.0, 5.0 mW
     -
   * - leakage
     - 3.05 mW
     - 2.91 mW
     - -4.5%
   * - static drop, VDD
     - 13.3 mV (2.11%)
     - 12.4 mV (1.96%)
     - -0.9 mV
   * - static drop, VSS
     - 9.4 mV (1.49%)
     - 10.5 mV (1.67%)
     - +1.1 mV
   * - worst setup, func SS
     - 16.1 ps
     - 17.3 ps
     - +1.2 ps
   * - worst hold, both modes (FF)
     - 13.1 ps
     - 13.0 ps
     - -0.1 ps
   * - routed wire length
     - 829,400 um
     - 747,945 um
     - -9.8%
   * - SLVT share of logic cells
     - 6.8%
     - 8.3%
     - +1.5 points
   * - utilization of the L's core at placement (floorplan check)
     - 55.3%
     - 50.3%
     - -5.0 points

Three figures got worse, all within their limits:

- The VSS drop rose by 1.1 mV, to 10.5 mV at a clock buffer of the west arm
  at (45.8, 140.4) um, against the bar of 15.1 mV. In 1.0.1 the hot-spot
  stage had put straps over three VSS tiles; on this placement its analysis
  found no tile over its threshold and added none (``runs/route_5.rst``).
- The SLVT share rose from 6.8% to 8.3% of the logic cells, against the
  limit of 32%. The Vt recovery returned 9,994 cells to LVT and kept those
  without 40 ps of slack; why more kept SLVT here than in 1.0.1 was not
  traced.
- The macros' share of the virus power rose by 0.1 mW. They do the same
  work in the same window; the difference was not traced further and is
  taken to come from the input slews of their pins in the new layout.

Hold at FF fell by 0.03 ps, on a register-file path outside the miss unit.
The utilization fell because the frozen outline now holds a smaller
netlist; nothing was added to fill it (plan, Frozen outline).

DRC draws
---------

Besides the command's own draw in both runs, the review draws of seeds 2 to
5 ran on the GDS of signoff_6 with ``signoff run --only drc --seed N``, each
with its own ``--out`` and ``-j 2``, four side by side after the release run:

.. list-table::
   :header-rows: 1

   * - draw
     - verdict
     - stock markers, not judged
   * - default (signoff_6 and release_1_1)
     - PASS, 0 judged
     - 90,943
   * - seed 2
     - PASS, 0 judged
     - 89,800
   * - seed 3
     - PASS, 0 judged
     - 89,407
   * - seed 4
     - PASS, 0 judged
     - 88,508
   * - seed 5
     - PASS, 0 judged
     - 89,169

Each draw checks 116 of the die's 580 windows.

Equal function and mutants
--------------------------

- The locked bench passed every test (``bench``, 14 of 14) with the rates
  and latency of 1.0.1: 12.00 cycles a hit all hitting, 32.00 all missing,
  30 cycles for a lone hit, and the same virus window.
- ``make lockstep`` ran release 1.0.1's RTL (commit f7c0feb, read from git)
  beside the new RTL: all ten bench tests, four random seeds of 250,000 core
  cycles each with stalls on every ready and resets of each domain, and the
  directed traffic for joins across the table's wrap and the two lookup
  corrections, with every output port compared in every cycle. It passed,
  and each of its eleven broken copies was rejected by a port mismatch.
- Coverage with the locked bench: 98.1% of lines and 98.4% of branches.
  Every uncovered item is the detecting branch of an assertion
  (``tb/README.rst``, Release 1.1 coverage and mutants).
- Mutants with the locked bench: 26 of 30 (86.7%) and 19 of 20 control
  (95%) on the command's draw, against the bars of 85% and 70%; 26 of 30 and
  20 of 20 on ``--seed 2``. Every survivor of both draws is caught by the
  lockstep test or proved equivalent (``tb/README.rst``).
- The pipeline protocol model holds the new tables and compares them with
  the 1.0.1 wait vector every step; both models passed ``make model``.

What changed
------------

- The miss unit (plan, Miss handling): one youngest entry and flag for each
  grid in each slot, entries behind a clock gate of their own; the entry of
  a pending tap found among the open table entries; one oldest-first select
  for ready hits and retries; linear-feedback pin counts.
- The flow: the scan stitcher finds a clock gate's output pin itself, the
  clock tree stage keeps the fan-out limit through its repair, and the
  placement density went from 0.55 to 0.50 (``runs/route_5.rst``).
- The floorplan check judges the frozen outline and its upper band after
  freeze.
- Tests: the lockstep test, the miss-unit breakdown, the mutant proofs of
  the new survivors, the ported proofs of mutants 26 and 110, and two
  retired proofs of the 1.0.1 wait vectors and pin counts.

The ports, clocks, resets, the eleven macros and their places, the pins,
the outline and the constraints did not change. ``signoff/pending`` is
empty.

Open
----

- The views read-back (``make views-check``) fails on the shift mode's
  constraints: with ``scan_en`` held at 1 the read-back's timer leaves the
  1,280 wait-entry flip-flops behind the new clock gates without a rising
  clock edge, and reports 1,280 unconstrained endpoints. Sign-off's timing
  and the layout tool clock them, and the scan shift check passed. The
  integration notes give the case value on the flip-flops' ``SE`` pins that
  a top must use with that timer; the block's shift constraints should take
  it, which needs a new sign-off.
