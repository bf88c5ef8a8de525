Release 1.0
===========

Release 1.0 is commit 8057941 of the main branch, which carries this record. Its
figures come from the layout that ``make signoff RECORD=--record`` built
from a clean checkout of commit 9dc53b7 (run signoff_4). The release run
was made on a checkout of commit 5a621fe, with ``build/`` linked to that
same build. Between 9dc53b7 and 5a621fe only documents, run records, the
recorded figures (``runs/signoff.csv``) and the pictures changed: the
SHA-256 of each of the 28 input files that the sign-off report lists (RTL,
bench, models, constraints, design file, netlist, DEF and GDS) is the same
in both runs.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - command
     - where
     - time
     - verdict
   * - signoff_4
     - ``make signoff RECORD=--record``: flow from synthesis, whole sign-off,
       own checks, views and read-back
     - fresh clone of 9dc53b7, empty build folder and HOME
     - 14 min flow, 130 min sign-off
     - ``SIGNOFF PASS``
   * - release_1_0
     - ``signoff run signoff/pattie_ndc.toml --release -j 4``
     - checkout of 5a621fe beside the locked limits, build of signoff_4
     - 110 min
     - ``SIGNOFF PASS``

A first start of the release run was killed by the kernel for lack of
memory after about 18 minutes, while a simulator build ran beside it. The run
above was started again with nothing else on the machine.

Verdict lines:

.. code-block:: text

   signoff_4:
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pattie_ndc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   release_1_0:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pattie_ndc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run's figures equal those of signoff_4, except the bench's
simulation time (6.5 s against 6.8 s). Its ``record`` check compared 22
figures with ``runs/signoff.csv``, and ``lock`` compared the limits and the
pending list with the locked ones.

Figures against the specification
---------------------------------

All from release_1_0, which equal signoff_4.

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - measured
   * - clock
     - 943 ps (1.06 GHz) ``clk_core``, 5 ns ``clk_reg``
     - signed off at 943 ps and 5 ns
   * - decode rate, all hits
     - 12 cycles a hit at 32 MACs
     - 12.00 cycles (bench ``allhit``)
   * - decode rate, all misses
     - at most 32 cycles a hit
     - 32.00 cycles (bench ``allmiss``)
   * - latency
     - at most 36 cycles
     - 30 cycles (bench ``latency``)
   * - setup, func
     - not negative at SS, TT, FF
     - 16.1 ps SS, 133.0 ps TT, 193.6 ps FF
   * - setup, shift
     - not negative
     - 4,476 ps SS or more
   * - hold, both modes
     - not negative at SS, TT, FF
     - 34.9 ps SS, 22.0 ps TT, 13.1 ps FF
   * - clock
     -
     - arrival ``clk_core`` 306 ps SS, 186 ps FF; ``clk_reg`` 67 ps SS, 40 ps
       FF; skew 18.3 ps; port skew 7.6 ps; slew 43.1 ps
   * - static IR drop at the virus power (estimate)
     - at most 2.4% of 0.63 V on each supply
     - 2.11% (13.29 mV), at the record buffer's VDD pin
   * - power of the virus window (estimate)
     -
     - 75.6 mW: 42.3 mW macros, 5.7 mW clock, 3.0 mW leakage
   * - outline
     - 283.392 x 190.080 um, L, frozen
     - 283.392 x 190.080 um, 53,867.2 um2 (goals 8 of 8)
   * - cells
     - about 50,000 planned
     - 87,862 synthesized, 105,939 placed, 14,212 um2 of cells
   * - SLVT share
     - at most 32%
     - 6.8% (own check in signoff_4)
   * - routing
     - signals on M1 to M7
     - M2 to M7, 829,400 um of wire, 0 router markers, no open or short
   * - DRC, LVS
     - clean
     - 0 judged violations on the sampled windows; LVS trace clean
   * - coverage
     - 90% of lines and branches
     - 98.7% and 98.9%
   * - mutants
     - 85% of all, 70% of control
     - 100% and 95%

The VSS drop of 1.49% (9.40 mV) comes from signoff_4's own drop map; the
``ir`` check reports the worst net only.

What ran and what did not
-------------------------

Every check of the sign-off command ran in both runs. These had nothing to
judge (N/A), with the command's reason:

- ``frozen``: the configuration freezes nothing. The RTL freeze and the
  outline are held by the goals and by the plan, not by this check.
- ``antenna``: the kit has no antenna rules.
- ``rebuilt``: no committed view is listed. The hand-off views are built
  by ``make views``, not committed.
- ``levels``: the block has no hardened block inside.
- ``faults``: the project lists no fault of its own.

What the checks left out, from their notes:

- ``drc`` ran the kit's deck on 116 of the die's 580 windows, chosen by the
  run's seed, and does not judge 94,842 markers in 14 rules that stock
  blocks break too. See Review draws below.
- ``lvs``: the kit has no LVS deck; the GDS's metal and vias were traced to
  the cells' pins, no device was extracted, and the SRAMs were traced to
  their pins only.
- ``equiv`` and ``rtl`` compared with ``scan_en`` at 0 and left the 16 scan
  outputs out; in ``rtl``, 445 of 42,009 compare points (the MAC array's
  decoded parameters) rest on 20,000 random cycles, not a proof.
- ``crossings`` checked structure only and did not search the shift mode.
- ``power`` took activity from a simulation without cell delays, so glitch
  power is left out; ``ir`` is static.
- ``corners``: one set of RC rules serves SS and FF.
- ``routing`` held nets with a non-default rule to the LEF's spacing.
- ``electrical``: neither Liberty nor the SDC limits fanout.
- ``mutants``: one control survivor, in the register port (``~ack_seen``),
  shown equivalent within the register handshake only (``tb/README.rst``).

The project's own checks (floorplan and scan targets, scan shift through 16
chains, four-state reset on RTL and netlist, SLVT share, drop map) and the
views with their read-back ran in signoff_4 and passed. The release run is
the sign-off command alone and did not run them again; their inputs are the
same.

Review draws
------------

After the release run, the ``drc`` check ran again on the same build with
other seeds, each drawing another 116 windows (``signoff run ... --only drc
--seed N``, each in its own output folder):

.. list-table::
   :header-rows: 1

   * - seed
     - verdict
     - failing rule
     - markers
   * - 2
     - FAIL
     - M4.S.2 (M4 spacing 40 nm)
     - 32
   * - 3
     - FAIL
     - M4.S.2
     - 40
   * - 4
     - FAIL
     - M4.S.2
     - 28
   * - 5
     - FAIL
     - M4.S.2
     - 32

Each draw failed on M4.S.2 alone; every other rule's markers were of the
kinds that stock blocks break too. Every one of the 132 M4.S.2 markers lies
on a macro's pin edge (a script compared each marker with the macro
placements of the DEF). How far the five draws overlap was not counted. The cause is in the kit's
LEF abstracts, which the GDS merge draws into the SRAM cells as their only
content: in ``fakeram_256x64`` a supply stripe on M4 starts 48 nm from the
edge, while 35 signal pins occupy the first 24 nm at the same height, 24 nm
apart; ``fakeregfile_128x64`` has 52 such pins. That makes 384 places in
the block's GDS (8 banks and 2 register files), none in the block's own
wiring. ``fakeram7_64x256`` has none. The command's own draw passed, so
``signoff/pending`` can hold no row for it (a row under which nothing fails
must go), and the release stands as the command judged it. The finding is
listed in the README and in the integration notes; the top must replace the
macro cells with the macros' drawn views or waive their abstracts' shapes.
Nothing in the flow was changed for it.

The ``mutants`` check also ran once more on another draw (``--only mutants
--seed 2``, 17 minutes). It passed its bars, 90% of all mutants (27 of 30)
and 85% of control mutants (17 of 20, two more proved equivalent by the
command), and left six survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - draw
     - change
   * - 13
     - all
     - the record store's read enable stuck at 1 (``rtl/record_buf.sv``)
   * - 14
     - all
     - the record store macro's write enable pin stuck at 1, behind an
       unchanged write clock gate (``rtl/sram_2p.sv``)
   * - 26
     - all
     - ``!lk_pending[tap]`` stuck at 1 in the miss unit's tap class
   * - 100
     - control
     - the older-beat term of ``grid_found`` stuck at 1 in the latent cache
   * - 105
     - control
     - ``mark_waiting`` stuck at 1 in the miss unit's ``slot_wait``
   * - 110
     - control
     - the ``row_valid & row_grid`` condition of ``feat_slot`` inverted in
       the interpolator

After the release, each survivor got a better test (``tb/README.rst``,
Second draw). Mutant 100 is now caught by a new case in the bench's
``hazards`` run, 13, 14 and 110 are proved equivalent within the limits
given there, and 26 and 105 are equivalent by argument only (the proof for
26 is undecided, none was attempted for 105). The same draw on the changed
bench then passed with 90% of all and 90% of control mutants (18 of 20),
five survivors left. The changed bench passed ``design``, ``bench`` and
``coverage`` of the sign-off command. It is an input of the hot-spot stage,
which ran again on it and wrote byte-identical outputs (DEF, database, spot
list), so the flow at a later commit still rebuilds the released layout.
These changes came after the release commit; the release run used the bench
of 5a621fe.

What rests on estimates
-----------------------

The SRAMs have typical-only timing views and no drawn view. Paths that
touch them, the power (the specification's macro power added to their
Liberty power) and the IR drop are estimates. The drop's hot-spot threshold
was set from one earlier layout's gap between the placement analysis and
sign-off.
