Second sign-off run
===================

Sign-off on the layout of the route_2 record (ECO database, DEF and GDS in
``build/flow/final``), with the committed configuration. The machine was not
quiet: another sign-off run (mutants, up to 15 GB) ran beside it, and the
whole run needs about 36 GB of the 47 GB. It was therefore run in three groups,
each with ``-j 4`` and its own folder:

- ``--only timing --out build/signoff/pattie_ndc_timing``
- ``--only layout,decks,project --out build/signoff/pattie_ndc_layout``
- ``--only function,logic --out build/signoff/pattie_ndc_function``

The layout was synthesized from the RTL at 26b26a1. The register port change
of d5ef0e9 (the RTL freeze) came while the run was going, so this layout and
its netlist predate it, and the flow must run again from synthesis for the
frozen RTL.

The function group was started beside the other two, stopped when the machine
had 10 GB left, and started again once timing had freed its sessions. Its
main process then held 20 GB by itself. The project's own checks of
``make signoff`` ran by hand on the same files.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - group
     - passed
     - failed
     - not applicable
   * - function, logic
     - design, bench, coverage, gatesim, size, equiv, rtl, structure,
       crossings
     - mutants (only its pending row, see below)
     - frozen
   * - timing
     - electrical, parasitics, corners, constrained, clocks, exceptions, sdc
     - slack
     -
   * - layout, decks, project
     - lock, placement, macros, grid, power, routing, drc, lvs
     - ir, goals, record
     - antenna, rebuilt, levels, faults

The timing group took 57 minutes, most of it in the audit of the ports and
clocks at SS.

- mutants: 30 of 30 caught over all modules and 18 of 20 in control logic
  (bars 85% and 70%), so both bars are met. The check failed only because the
  pending list still held the row ``pattie_ndc:mutants:all`` when the run
  started. That row has since been removed.
- goals: an artefact of the groups. The group that ran goals had no bench
  figures. The function group measured 12 cycles a hit with every tap hitting
  at 32 MACs, 32 cycles a hit with every tap missing and a latency of 30
  cycles, all within their goals.
- record: ``runs/signoff.csv`` has no row yet. A whole run with
  ``--record`` writes it.

Failing lines
-------------

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 802 s
           fail setup/func/SS: -0.002406 ns (at least 0), u_coord_tag.lk_set[1]$_DFF_P_/QN to
           u_miss_unit.retry_pending$_SDFF_PP0_/D; 1 of 28320 endpoints miss, by 0.002406 ns in all
   FAIL  ir           0 of 2 items passed, 892 s
           fail drop/VDD: 3.9424 % (at most 2.4), 24.8 mV at u_record_buf.u_store.u_macro (6.34, 170.304)
           fail drop/VSS: 3.519 % (at most 2.4), 22.2 mV at input132 (52.191, 187.38)
   FAIL  mutants      2 of 3 items passed, 1418 s
           fail pending/all: nothing fails under the pending row pattie_ndc:mutants:all: remove the row
   ir_map: FAIL, over 15.1 mV in VDD rest, VDD bank block, VDD array, VSS rest, VSS bank block

Timing
------

Sign-off's own extraction, 5% OCV, worst slack over all ends.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - hold WNS
   * - func
     - SS
     - -2.4 ps
     - 28.7 ps
   * - func
     - TT
     - 145.2 ps
     - 18.6 ps
   * - func
     - FF
     - 203.2 ps
     - 10.3 ps
   * - shift
     - SS
     - 4547.5 ps
     - 28.7 ps
   * - shift
     - TT
     - 4643.8 ps
     - 18.6 ps
   * - shift
     - FF
     - 4699.6 ps
     - 10.3 ps

Shift-mode hold, -153.1 ps at SS in the signoff_1 record, now passes at every
corner. One functional end at SS misses setup by 2.4 ps. It is launched by
``lk_set[1]``, one of the set index registers that the ECO left on its leaf
buffer because of the tree's slew. The layout tool read that end 5.8 ps short.
A run of the slack check on the layout before the ECO gave -5.3 ps on seven
ends.

Power and IR drop
-----------------

Power on the power-virus window of the testbench (func, SS) is 77.0 mW, of
which 42.3 mW is in the macros, 5.4 mW in the clock and 4.4 mW leakage.


The drop by region at the power-virus power (``scripts/ir_map.py``, picture in
``doc/ir_map.png``; limit 15.1 mV on each rail):

.. list-table::
   :header-rows: 1

   * - region
     - VDD
     - VSS
   * - bank block
     - 24.5 mV
     - 20.4 mV
   * - array
     - 22.1 mV
     - 13.8 mV
   * - rest
     - 24.8 mV
     - 22.2 mV

These figures rest on the typical-only SRAM models and the estimated macro
power, so they are estimates. The drop is over the limit across most of the
L, not at one spot. It is highest in the west arm, in the channels of the bank
block and in the north-west corner by the record buffer. A few vias will not
recover 40% of the drop. The grid needs more metal on M5 to M7, and perhaps
more bumps, and that change reruns the flow from the floorplan, which did not
fit in this run.

Layout figures
--------------

- cells 109,275 placed, cell area 14,614 um2 (fillers and taps left out),
  macros 7,736 um2;
- die 283.392 x 190.080 um (53,867 um2 of bounding box); utilization 56.4% of
  the L's core by the floorplan check, which sign-off gives as 43.3% of the
  bounding box's core;
- wire 845,832 um on M2 to M7 and none on M8 or M9, 1,238,566 vias;
- router markers 0; DRC 0 markers in judged rules on 116 of 580 windows, with
  91,576 in the 15 rules that stock blocks also break;
- LVS passes (metal traced to the cells' pins; the macros are not checked
  inside).

Project checks
--------------

- ``check_floorplan.tcl``: PASS on every item.
- ``make check-own`` on the final netlist: PASS (16 chains traced and shifted,
  the reset check on the RTL and the synthesized netlist, SLVT 25.4% of
  109,275 cells against 32%).
- ``scripts/ir_map.py``: FAIL, as above.
- The worst clock pin slew at SS, read on the final layout with the tool's
  extraction, is 70.1 ps at ``u_record_buf.u_store.u_read_gate.u_icg/CLK``,
  over the tree's 60 ps bound at SS. It was the same before the ECO. The
  buffers that the ECO loaded stay at 41.7 ps (``clkbuf_5_11__f_clk_core``)
  and 47.2 ps. Sign-off's clocks check, which bounds slew at 60 ps at TT,
  passes.

Hand-off views
--------------

``make views`` wrote, in ``build/flow/views``: the GDS, the LEF abstract cut to
the two rectangles of the L (notch corner at 141.696, 95.040), Liberty at SS
and at FF, each from its own session, the final netlist, the SPEF and the SDC.
Nothing failed. The Liberty logs warn that the timing model leaves out
exceptions with ``-through`` or ``-to``, so the model may be tighter than the
block.
