First placement
===============

The flow through global placement, as CI runs it (``make ci-flow``). It is the
starting point of the clock tree and routing runs.

- Synthesis: 92,541 cells, 13,643 registers.
- Outline: L-shaped die of 286.848 x 190.080 um, notch corner at
  (143.424, 95.040).
- Placement: 102,889 cells at 56.2% utilization, SLVT 19.8%.
- Scan: 16 chains of 852 to 853 flip-flops; chain 15 ends on the 84
  ``clk_reg`` flip-flops behind ``scan_lockup_15``.
- Bumps: 18 pads, 9 VDD and 9 VSS, on one 50 um checkerboard lattice.
- Equivalence and early sign-off pass.

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS
     - TNS
     - hold WNS
   * - func, SS, ideal clocks
     - -20.9 ps
     - -280.7 ps
     - 23.4 ps
   * - shift, SS, ideal clocks
     - 4708.9 ps
     - 0
     - 18.9 ps

The worst path runs in ``u_miss_unit``, from ``prev_set`` (the allocate
stage's copy of the previous lookup) to ``retry_pending``, about 30 cells of
logic. The second worst is in the decoder's products. Nothing is routed, so
overflow and DRC are not measured here.
