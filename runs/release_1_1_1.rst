Release 1.1.1
=============

Release 1.1.1 makes the shift constraints read alike in every timer, adds a
design review of the miss unit's wait-entry clock gates and puts the
request table's wrap joins into the testbench. It changes no RTL and no
floorplan, and its layout is release 1.1's, byte for byte. It is the commit
of the main branch that completes this record. Its figures come from ``make
signoff RECORD=--record`` in a fresh clone of commit 880edb7, cloned beside
the locked limits, with an empty build folder and an empty HOME (run
signoff_7). The release run was made with ``--release`` on that same clone
and build, with its own output folder, after ``make signoff`` had ended. The
commits after 880edb7 change notes and records only.

The testbench, its macro and cell models and the reference model were no
longer locked for this release, and ``lock`` compared the limits alone.
``git diff af8aaa6 -- tb/pattie_ndc_tb.sv`` shows 298 added lines and none
removed, so every test, check, assertion, tolerance and run length of the
bench at af8aaa6 stays. The reference model and the macro and cell models
did not change.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - command
     - time
     - verdict
   * - signoff_7
     - ``make signoff RECORD=--record``: flow from synthesis, whole sign-off,
       own checks, views, read-back and its cases, lockstep test, unit
       benches
     - 84 min in all, 66 min of it sign-off
     - ``SIGNOFF PASS``, 28 passed; own checks, views read-back and both
       of its cases, lockstep test (26 of 26) and unit benches passed; the
       target ended with exit 0
   * - release_1_1_1
     - ``signoff run signoff/pattie_ndc.toml --release -j 4 --out
       build/signoff/release_1_1_1``
     - 74 min
     - ``SIGNOFF PASS``, 29 passed, record 22 of 22

Verdict lines:

.. code-block:: text

   signoff_7:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3684 s
   PASS  mutants      2 of 2 items passed, 3932 s
   PASS  sdc          23 of 23 items passed, 3754 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pattie_ndc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   release_1_1_1:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3896 s
   PASS  mutants      2 of 2 items passed, 4266 s
   PASS  sdc          23 of 23 items passed, 4399 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pattie_ndc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``record`` check compared 22 figures with ``runs/signoff.csv`` as
signoff_7 wrote it. The project's own checks in signoff_7 passed: floorplan
(frozen outline, 50.3% of its core at placement), scan shift through all 16
chains, four-state reset on the RTL and the netlist, SLVT share (8.3%) and
the drop map. In the same target the views read-back passed with both of its
cases rejected, ``make lockstep`` passed 26 of 26, and ``make units`` passed
8 of 8 benches and rejected the three bad clock gate models. CI
(``.ci/run``) passed on a clean clone of 6decb1d with an empty HOME in 15
minutes.

Shift constraints
-----------------

Release 1.1's shift constraints held ``scan_en`` at 1 by case analysis on
the port. The value reached the ``SE`` pins of the 141 clock gates, 128 of
them the miss unit's wait-entry gates, and the views read-back's timer then
took the clock gate's conditional arc from ``CLK`` to ``GCLK``, which the
kit's Liberty gives for the falling edge only, and dropped the default arc.
No rising edge reached the 1,280 wait-entry flip-flops. The case value now
sits on the scan flip-flops' ``SE`` pins, found by a query on the scan
cells, and ``scan_en`` stays free, so the gates keep their default arc and
their enables are timed from ``scan_en``.

The hand-off mode constraints are now written in a session of their own from
the block's constraints, with the driving cell and load that sign-off
assumes, at SS on the final layout with its parasitics. Release 1.1 wrote
them from the copies without the driving cell that the timing models need,
which is why its read-back found 3.9 ps of shift hold at SS at
``scan_in[0]``, below sign-off's figure.

Read-back of the shift mode, release 1.1's views (its hand-off constraints,
read again with the same timer and parasitics) against this release's
(signoff_7):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.1.1
   * - unconstrained endpoints, SS and FF
     - 1,280 and 1,280
     - 0 and 0
   * - worst setup, SS and FF
     - 4,506.7 and 4,700.8 ps (the flip-flops that were timed)
     - 4,492.5 and 4,693.6 ps
   * - worst hold, SS and FF
     - 3.9 and 6.7 ps (no driving cell on the ports)
     - 27.5 and 14.1 ps
   * - ``scan_en`` to the clock gates' ``SE`` pins, setup and hold, SS
     - not timed
     - 6,476.0 and 142.6 ps
   * - the same at FF
     - not timed
     - 6,676.2 and 79.1 ps

The functional mode had no such case: its read-back was ``check_setup``
clean at both corners in both releases, and ``scan_en`` is held at 0 there,
which leaves the gates' default arc in place. ``make views-check-cases`` now
also spoils the shift constraints with the case value back on ``scan_en``,
and the read-back rejected it (``READ FAIL check_setup finds the gaps
above``).

The flow reads the same shift constraints from the clock tree on, so the
layout was built again from synthesis in a clean checkout. Nothing in it
moved: the synthesized and placed netlists, the final database, DEF,
netlist and SPEF of signoff_7 are equal to release 1.1's byte for byte (the
DEF's SHA-256 begins 8d55486c4d908d6d), the GDS holds the same layout by
KLayout's layout compare (only its time stamps differ), and the stage lines
of the layout tool read the same slacks in all four scenes. The enables from ``scan_en`` had 142.6 ps of hold at SS and
79.1 ps at FF, so the shift scenes' hold repair had nothing to add.

Clock gate review
-----------------

The 128 wait-entry clock gates had one design review as built, by a
reviewer who had not written them, on the RTL and on the signed-off layout
of release 1.1, at the mode changes and the timing limits. It found nine
cases, L1 to L9 in the design review, each with its test or run. L1 is the
shift case value above and is fixed. L5 (the clock tree's root buffer on
each gated net of ten flip-flops, 56 um2 in all) and L6 (the ``scan_en``
edge at the scan flip-flops is timed only by the flow's functional mode)
are minor and stay open. The others are not faults. A new unit testbench,
``tests/units/clock_gate_tb.sv``, checks the gate phase by phase at shift,
capture and both ``scan_en`` edges and rejects three bad cell models.

Running the unit testbenches for the review showed that the front-end unit
bench had failed since commit ab8f557, where the lookup stage began to
register its compares: the bench left the three new ports open, and the
miss unit read them as 0. The bench now connects them, a unit build fails on
a port left open, and ``make units`` runs every unit bench in CI and in
``make signoff``. The RTL was not at fault, and the top-level bench, the
lockstep test and the sign-off's gate-level runs did not see it.

Testbench
---------

The hazards run now carries the request table cases (``tb/README.rst``,
Request table wrap): 32 joins across the table's wrap with the tail at
entries 20 to 23 in both grids, 12 join corrections, 42 completion
corrections and 128 slot pairs, each checked against the model. The run
grew from 138,226 to 173,843 core cycles. The FIGURE lines of every test did
not change: 12.00 cycles a hit all hitting, 32.00 all missing, 30 cycles of
latency, and the same virus window.

.. list-table::
   :header-rows: 1

   * - measure
     - release 1.1 (signoff_6; mut11b_seed2)
     - release 1.1.1 (signoff_7; mut21_seed2)
   * - lines and branches covered
     - 98.1%, 98.4%
     - 98.1%, 98.4%
   * - mutants, command's draw
     - 26 of 30, 19 of 20 control
     - 27 of 30, 19 of 20 control
   * - mutants, seed 2
     - 26 of 30, 20 of 20 control
     - 27 of 30, 20 of 20 control
   * - survivors, command's draw
     - 2, 7, 21, 25 and control 97
     - 2, 7, 21 and control 97
   * - survivors, seed 2
     - 13, 14, 28, 29
     - 13, 14, 28

The bench now catches mutant 25 of the command's draw (a hit of the
completion corrections never drains) and mutant 29 of seed 2 (a wrong result
in the slot pairs). Mutants 2, 21 and 97 stay with the lockstep test, whose
broken copies of them fail there and pass the hazards run, and 7, 13, 14 and
28 keep their proofs (``tb/README.rst``). Seed 2 ran with ``--only mutants
--seed 2`` on the same RTL and bench (commit 280182b, whose bench equals
880edb7's), with its own output folder.

Drop allowances
---------------

The hot-spot threshold rests on two allowances: the growth of a region's
worst drop from placement to the final layout, and how far sign-off reads
above the layout tool's analysis on the same final layout. They were last
measured on the signoff_3 layout (1.35 and 2.4 mV). ``make drop-gaps``
measured them again on release 1.1's layout, which this release keeps, with
the placement and final analyses of the virus activity and the voltage
files of signoff_6's ``ir`` check, by region and rail (mV):

.. list-table::
   :header-rows: 1

   * - rail, region
     - placement
     - final
     - sign-off
     - growth
     - gap
   * - VDD, bank block
     - 5.92
     - 7.19
     - 9.23
     - 1.27
     - 2.04
   * - VDD, array
     - 6.86
     - 5.88
     - 6.84
     - -0.98
     - 0.95
   * - VDD, rest
     - 7.99
     - 9.19
     - 10.91
     - 1.20
     - 1.72
   * - VDD, macro pins
     - 8.62
     - 8.85
     - 12.35
     - 0.23
     - 3.51
   * - VSS, bank block
     - 6.36
     - 7.18
     - 10.21
     - 0.82
     - 3.03
   * - VSS, array
     - 4.05
     - 4.57
     - 5.81
     - 0.52
     - 1.25
   * - VSS, rest
     - 6.27
     - 7.74
     - 10.51
     - 1.47
     - 2.77
   * - VSS, macro pins
     - 7.42
     - 7.68
     - 8.61
     - 0.26
     - 0.93

The largest growth is 1.47 mV (VSS, at a repair buffer of the west arm
next to bank 3's clock gate) and the largest gap 3.51 mV (VDD, at the record
buffer's supply pin, which sign-off reads at 12.35 mV), both above the
signoff_3 figures. The threshold falls from 10.3 to 15.1 - 1 - 1.47 - 3.51
= 9.12 mV. The placement analysis finds no tile over 9.12 mV on either rail
(worst tiles 8.62 mV on VDD and 7.42 mV on VSS), so the hot-spot stage of
signoff_7 added no strap and the layout did not change. Most of the gap is
the macro power that sign-off adds to the macros' Liberty power.

DRC windows
-----------

The DRC check runs its deck on 116 of the die's 580 windows a draw.
``make drc-windows`` named each window of a draw by its clipped layout (the
shape count and extent of every layer), since window numbers restart in
every draw, and counted the windows of the command's draw and of seeds 2 to
5 on the signoff_6 GDS, which is this release's GDS too. Together they
covered 279 of the 580 windows (48%). Two draws shared 41 to 50 windows,
and 301 windows were in none of the five. The seed draws were not run again
on signoff_7's GDS, since it is the same file.

Against release 1.1
-------------------

Of the 107 figures in sign-off's report, 104 are equal in signoff_6 and
signoff_7: cells, area, power (70.9 mW), drop (12.4 mV VDD, 10.5 mV VSS),
every slack of both modes at the three corners (setup 17.3 ps at func SS,
hold 13.0 ps at FF), wire length, coverage. Three differ:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_6
     - signoff_7
     - why
   * - mutants caught, all
     - 86.7%
     - 90.0%
     - the hazards run catches mutant 25
   * - timed endpoints
     - 48,298
     - 48,439
     - the 141 clock gates' enables, now timed in the shift mode
   * - RTL simulation time of the bench
     - 11.5 s
     - 12.2 s
     - the longer hazards run

What changed
------------

- Constraints: the shift mode's case value on the scan flip-flops' ``SE``
  pins instead of ``scan_en``.
- Views: the mode constraints written from the block's own constraints with
  sign-off's port environment; the read-back reports the ``scan_en`` to
  clock gate paths in shift; a views case for the shift constraints.
- Flow: the hot-spot threshold at 9.12 mV. It added nothing to this layout.
- Tests: the request table cases in the hazards run, the clock gate unit
  bench and its bad models, the front-end unit bench's ports, ``make
  units`` in CI and in ``make signoff``, ``make drop-gaps`` and ``make
  drc-windows``.
- Design review: rows L1 to L9.

The RTL, the ports, clocks, resets, macros, pins, the outline and the
floorplan did not change. ``signoff/pending`` is empty.

Open
----

- Mutants 2, 21 and 97 of the command's draw are caught by the lockstep test
  only, which a release does not count. A case was tried in which a tile's
  entry number comes round again after 23 tiles of the other grid, and it
  caught neither 21 nor 97.
- Mutant 7's proof stops at the slot's flags.
- Clock gate review L5 and L6 (minor).
- The placement-stage analysis reads up to 3.5 mV under sign-off at the
  macro supply pins, and the new threshold is measured on one layout.
