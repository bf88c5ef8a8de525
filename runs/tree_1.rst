Clock tree
==========

``flow/cts.tcl`` on the first placement. The tree is estimated on M5 and
built of BUFx24 at the root and BUFx12f to BUFx4f below, with a skew bound
of 25 ps and a slew aim of 55 ps at SS.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - buffers
     - latency
     - skew
     - worst sink slew
   * - ``clk_core``
     - 13,573
     - 632
     - 285.2 to 301.4 ps
     - 16.1 ps
     - 55.7 ps
   * - ``clk_reg``
     - 84
     - 8
     - 68.6 to 69.1 ps
     - 0.5 ps
     - 19.7 ps

The root buffer sits at (36.3, 75.3), just inside the west edge by the
``clk_core`` pin. Every one of the 13 macro clock pins is fed by its own
clock gate. The gates are clocked 82.5 ps before the last register (tool
message CTS-0927), so the macros see their clock about 40 ps ahead of the
flip-flops. ``scan_en`` reaches its loads through 985 buffers and inverters
in 14 levels, at most 24 loads a net.

Repair
------

With the stock repair settings, the tree cost setup 30 ps against the ideal
clocks, and repair stopped with 4,598 ends still failing:

.. code-block:: text

   TIMING tree SS setup WNS -50.7 ps, TNS -55673.6 ps, hold WNS -33.0 ps
   [INFO RSZ-9933] Room was not short (12705 um^2 free, 89.5 % of the cells)
   TIMING cts SS setup WNS -43.9 ps, TNS -30187.9 ps, hold WNS 20.3 ps

The worst path is the placement's: ``u_miss_unit.prev_set`` to
``retry_pending``, 916 ps of logic against 943 ps, so the OCV derate on a
300 ps tree decides the miss. The core was only 42% full by area, so we let
the repair price area lower (20% of area for 1% of period) and work on every
end within reach:

.. list-table::
   :header-rows: 1

   * - repair
     - SS setup WNS
     - TNS
     - failing ends
     - FF hold WNS
     - cell area
   * - stock
     - -43.9 ps
     - -30,188 ps
     - 4,598
     - 10.0 ps
     - 14,246 um2
   * - area price 20, all ends within reach
     - -20.1 ps
     - -75.0 ps
     - 17
     - 10.0 ps
     - 14,308 um2

Hold is repaired at FF to a 10 ps margin (2,040 buffers). The tree stage
takes 4.5 minutes on 8 threads.
