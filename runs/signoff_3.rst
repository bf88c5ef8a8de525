Third sign-off run
==================

``make signoff RECORD=--record`` in the working checkout, on the layout of
the route_3 record, from the frozen RTL (d5ef0e9) and the flow as committed
at bc51877. The stages from the floorplan on had just been built from those
files. Synthesis was kept, because the content of its inputs had not changed
since the freeze_1 run. The sign-off command ran whole, with ``-j 4``, beside
the flow part of the landing test and ``make views`` on other cores, and
took 75 minutes. It ended in
``SIGNOFF PASS``, the project's own checks of ``make signoff`` passed after
it, and the run wrote ``runs/signoff.csv``.

A first attempt stopped in its first minute, because the ECO had given an
added clock buffer and its net one name, which the netlist reader refused.

Run from a fresh clone
----------------------

``make signoff`` then ran in a fresh clone of commit f66b81b with an empty
build folder and an empty HOME, from synthesis on. It took 115 minutes and
ended in ``SIGNOFF PASS``, with the ``record`` check comparing its figures to
``runs/signoff.csv`` (22 of 22 within 2%), and the project's own checks
passed. Synthesis, the final DEF and the final netlist came out byte for byte
as in the working checkout, and every sign-off figure above was the same.

A first try of that clone run had been started with an emptied environment
and was left running by mistake beside the real one, in the same folder. It
built the same stages, and its sign-off refused to start on the busy output
folder, so the only verdict in the log is the real run's. The identical DEF
and netlists show that the overlap changed no result.

Verdicts
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1537 s
   PASS  ir           2 of 2 items passed, 3271 s
   PASS  drc          3 of 3 items passed, 4155 s
   PASS  mutants      2 of 2 items passed, 4500 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pattie_ndc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other checks passed as well: lock, design, bench, coverage, gatesim, size,
equiv, rtl, structure, crossings, macros, grid, placement, routing, power,
lvs, corners, parasitics, clocks, electrical, sdc, constrained, exceptions.

Timing
------

Sign-off's own extraction, 5% OCV.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - hold WNS
   * - func
     - SS
     - 5.5 ps
     - 29.1 ps
   * - func
     - TT
     - 139.3 ps
     - 17.7 ps
   * - func
     - FF
     - 191.9 ps
     - 10.2 ps
   * - shift
     - SS
     - 4,571 ps
     - 29.1 ps
   * - shift
     - TT
     - 4,671 ps
     - 17.7 ps
   * - shift
     - FF
     - 4,727 ps
     - 10.2 ps

The layout tool read the same layout at 0.5 ps, so sign-off read it 5.0 ps
better, close to the 3.4 ps of signoff_2. The clock reaches the ``clk_core``
registers after 264 ps at SS, with 81.5 ps of skew over all registers and
14.4 ps at the port registers. The worst
clock slew is 39.6 ps.

Power and IR drop
-----------------

Power on the power-virus window (func, SS) is 78.4 mW, of which 42.4 mW is in
the macros, 5.7 mW in the clock and 5.0 mW leakage. The drop is 11.8 mV (1.87%)
on VDD and 8.7 mV (1.39%) on VSS against 15.1 mV (2.4%). By region
(``scripts/ir_map.py``, picture in ``doc/ir_map.png``):

.. list-table::
   :header-rows: 1

   * - region
     - VDD
     - VSS
   * - bank block
     - 10.3 mV
     - 8.7 mV
   * - array
     - 11.8 mV
     - 6.0 mV
   * - rest
     - 11.8 mV
     - 8.3 mV

These figures rest on the typical-only SRAM models and the specification's
macro power, so they are estimates.

Own checks
----------

.. code-block:: text

   CHECK PASS: floorplan and scan targets hold
   CHECK PASS scan: 16 chains of build/flow/final/pattie_ndc.v traced and shifted
   CHECK PASS reset_rtl: no control output unknown after reset
   CHECK PASS reset_netlist: no control output unknown after reset
   CHECK PASS slvt_share: 31.8% SLVT (34143 SLVT, 73225 LVT, 0 RVT of 107368 logic cells; ...), limit 32%

The SLVT share rose from 25.4% (signoff_2) to 31.8%, 0.2 points under the
limit, because repair after the slower global route swapped more cells to
SLVT. Any further repair on this layout should be watched against it.

Layout figures
--------------

- 107,368 placed cells, 14,666 um2 of cell area, 11 macros;
- 827 mm of signal wire on M2 to M7, none on M8 or M9, 1.22 million vias;
- 0 router markers; DRC found no marker outside the classes that a stock
  block of the kit has (102,456 markers in those).
