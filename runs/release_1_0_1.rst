Release 1.0.1
=============

Release 1.0.1 is commit f7c0feb of the main branch, which adds this record.
It streams the GDS with empty SRAM macro cells and standard cells
that hold exactly their library layout (``runs/stream_1.rst``). Its figures
come from ``make signoff RECORD=--record`` in a fresh clone of commit
e2e3e96, cloned beside the locked limits so that ``lock`` compared them,
with an empty build folder and an empty HOME (run signoff_5). The release
run was made with ``--release`` on that same clone and build, with its own
output folder, after ``make signoff`` had ended, so both runs judged the
same inputs.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - command
     - time
     - verdict
   * - signoff_5
     - ``make signoff RECORD=--record``: flow from synthesis, whole sign-off,
       own checks, views and read-back
     - 15 min flow, 108 min sign-off, 6 min own checks and views
     - ``SIGNOFF PASS``, 28 passed
   * - release_1_0_1
     - ``signoff run signoff/pattie_ndc.toml --release -j 4 --out
       build/signoff/release_1_0_1``
     - 100 min
     - ``SIGNOFF PASS``, 29 passed

Verdict lines:

.. code-block:: text

   signoff_5:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3817 s
   PASS  lvs          7 of 7 items passed, 1891 s
   PASS  exceptions   3 of 3 items passed, 6471 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pattie_ndc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   release_1_0_1:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 4077 s
   PASS  lvs          7 of 7 items passed, 246 s
   PASS  exceptions   3 of 3 items passed, 5967 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pattie_ndc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A first start of the release run was killed by the kernel for lack of memory
18 minutes in, when the machine reached its 47 GB while formal proof runs
ran beside it. The run above was started again with nothing else on the
machine. Its ``record`` check compared 22 figures with ``runs/signoff.csv``,
and its figures equal those of signoff_5 but for the bench's simulation time
(6.619 s against 6.763 s).

The project's own checks (floorplan and scan targets, scan shift through 16
chains, four-state reset on RTL and netlist, SLVT share, drop map) passed in
signoff_5, and so did the hand-off views and their read-back. The GDS
read-back found ``204 cells, 180 standard cells equal to their library
layout, macros empty``. ``runs/signoff.csv`` came out with the same content
as that of release 1.0.

What changed against 1.0
------------------------

- The GDS stream (``flow/merge_gds.py``): the SRAM macros are empty cells,
  the standard cells hold their library layout alone, and the merge fails on
  an empty cell that is not a macro or on a macro cell that is not empty
  (``make merge-gds-cases``, in CI). The GDS read-back checks the same on
  the hand-off view.
- The testbench has the hazards case of the second mutant draw (quads at
  completion), which landed after the release 1.0 run.
- Mutant 26 of the second mutant draw is proved equivalent
  (``tests/mutants/join_pending.sh``).
- The drop map picture has a colour scale in mV with the limit marked, the
  net of each panel and a length bar. ``doc/ir_map.png`` is the one that
  signoff_5 drew.

The RTL, constraints, flow scripts up to the finished layout, and the
outline did not change. The final DEF of signoff_5 is the same file as that
of signoff_4 (SHA-256 ``20339e0b...``). Of the inputs that the sign-off report
lists, only the GDS and the testbench differ from signoff_4. Of the 107
figures in the sign-off report, 106 equal signoff_4's. The exception is the
bench's simulation time (6.763 s against 6.831 s). DRC
counted the same 94,842 stock markers on the command's own draw, and LVS
took the three SRAM macros as black boxes, traced to their LEF pins.

DRC draws
---------

The command's own draw and seeds 2 to 5, before (release 1.0's GDS) and
after (this GDS, streamed from the same DEF). The per-rule counts are in
``runs/stream_1.rst``.

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
   * - default
     - PASS, 0 judged
     - PASS, 0 judged (stream_1 and signoff_5)
   * - seed 2
     - FAIL, 32 M4.S.2
     - PASS, 0 judged
   * - seed 3
     - FAIL, 40 M4.S.2
     - PASS, 0 judged
   * - seed 4
     - FAIL, 28 M4.S.2
     - PASS, 0 judged
   * - seed 5
     - FAIL, 32 M4.S.2
     - PASS, 0 judged

Figures against the specification
---------------------------------

Every figure of release 1.0's table (``runs/release_1_0.rst``) stands
unchanged in signoff_5: setup 16.1 ps func SS, hold 13.1 ps FF, drop 2.11%
VDD and 1.49% VSS, power 75.6 mW, 105,939 placed cells, coverage 98.7% and
98.9%, mutants 100% and 95%.

What was not checked
--------------------

- DRC checks 116 of the die's 580 windows a draw; how many distinct
  windows the five draws covered together was not counted.
- The GDS holds no layout of the SRAM macros, so nothing in this repository
  checks them or the block's wiring against their drawn shapes. The top's
  DRC and LVS do.
- Mutant 105 of the second draw stays equivalent by argument only
  (``tb/README.rst``).
- The notes of the checks are those of release 1.0 (``runs/release_1_0.rst``,
  What ran and what did not).
