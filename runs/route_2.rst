Second layout
=============

The whole flow again from synthesis (``make gds`` on CPUs 7 to 14), on the RTL
with the ``mac_array`` shift fix and the core-domain synchronizer of
``rst_reg_n`` (``u_rst_reg_core``), and with three changes to the flow.

Two-port buffers upright
------------------------

The route_1 record traced every router marker to the pin edges of the two
``fakeregfile_128x64`` macros, which lay on their side. Both now stand upright
like the banks, flush with the west core edge and mirrored (MY), so their M4
pins face east into the logic and leave along M4:

- ``u_record_buf.u_store.u_macro`` at (2.160, 153.360), in the north-west
  corner beside the hit pins;
- ``u_rob.u_store.u_macro`` at (2.160, 2.160), at the south end of the west
  arm beside the result pins.

The track shift of the turned macros and their M6 macro grid are gone. The
floorplan check now wants both pin edges to face east, and passes every item
(utilization 56.4%, SLVT 19.5%, no row under 14 um, no cell in a halo).

The detailed route ended with no marker, and so did the finish and the ECO.

Shift-mode hold
---------------

The flow now times the shift mode beside the functional one, with a scene at
SS and at FF, so every hold repair after the tree also pads the paths from the
``clk_reg`` side into the core. The tree gave ``clk_core`` 295 to 320 ps of
latency and ``clk_reg`` 63 ps, so these paths started about 256 ps short:

.. code-block:: text

   TIMING tree shift_SS setup WNS 4489.0 ps, TNS 0.0 ps, hold WNS -256.1 ps
   TIMING cts shift_SS setup WNS 4489.4 ps, TNS 0.0 ps, hold WNS 12.5 ps

The worst was the new ``u_rst_reg_core.capture`` from ``rst_reg_n``, ahead of
``u_reg_port.port_wdata`` to ``u_reg_file.command_wdata`` (the signoff_1
record). The functional mode bounds the same paths by ``set_max_delay`` only,
so the padding costs no functional setup.

Synthesis for a shorter period
------------------------------

The new netlist at the default effort placed at -95.5 ps. The ``miss_unit``
change that keeps one retry in flight (after the first placement) made the
path from ``prev_set`` to ``retry_pending`` about 35 gates deep, and the
decoder's accumulate into ``hidden`` missed by 67.5 ps. The tree repair stalled
near -96 ps with 5,897 failing ends, so that run was stopped. Synthesis now
runs at high effort for 860 ps.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - placed setup WNS
     - TNS
     - tree repaired
   * - default effort, 943 ps
     - 94,117
     - -95.5 ps
     - -15,803 ps
     - about -96 ps (stopped)
   * - high effort, 860 ps
     - 89,680
     - -53.9 ps
     - -7,755 ps
     - -49.7 ps

The outline follows the netlist and is now 283.392 x 190.080 um, notch corner
at (141.696, 95.040). The bump feed points were written again.

ECO on the finished layout
--------------------------

After repair on extracted wires the layout still missed setup by 10.7 ps on
39 ends. Every miss was launched by the set index registers
``u_coord_tag.lk_set`` and ``u_miss_unit.prev_set`` through the miss unit's
LRU and retry logic. ``flow/eco.tcl`` moves each such register from its leaf
clock buffer to that buffer's input net, about 44 ps earlier, if its own input
keeps twice that slack and the upper buffer stays within the tree's 55 ps
slew. It moved 27 registers and widened ``clkbuf_5_11__f_clk_core`` to
BUFx24. Fourteen more were kept for the slew. Without that bound every miss
closed (+0.7 ps), but one clock pin reached 75 ps of slew at SS, so that
version was dropped.

Stages
------

Figures are the layout tool's own estimates or extraction (SS setup, FF hold,
and the shift hold at both corners).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - TNS
     - hold WNS
     - shift hold SS, FF
     - cells
     - cell area (um2)
   * - placement, ideal clocks
     - -53.9 ps
     - -7,755 ps
     - 29.1 ps (SS)
     - 28.4 ps (SS)
     - 100,272
     -
   * - tree, before repair
     - -89.2 ps
     - -70,470 ps
     - -15.1 ps
     - -256.1, -161.6 ps
     - 100,905
     - 13,865
   * - tree, repaired
     - -49.7 ps
     - -1,251 ps
     - 3.0 ps
     - 12.5, 3.0 ps
     - 104,352
     - 14,210
   * - global route, repaired
     - -26.3 ps
     - -1,393 ps
     - 10.0 ps
     - 21.6, 10.0 ps
     - 105,797
     - 14,352
   * - finish (extracted)
     - -10.7 ps
     - -160.0 ps
     - 11.0 ps
     - 30.1, 11.0 ps
     - 108,915
     - 14,586
   * - ECO (extracted)
     - -5.8 ps
     - -70.2 ps
     - 11.0 ps
     - 30.2, 11.0 ps
     - 109,275
     - 14,614

Hold at the tree stage was repaired to 3.0 ps at FF, short of the 10 ps
margin. Repair on the global routes brought it to 10 ps.

Routing
-------

The first global route left 88 tracks of overflow on 87 gcell edges, 0.2% of
the die, at most 106% in the coarse-grid channel at (109.4, 86.6). The router
stopped its extra rounds there, and the incremental route after repair gave
no new report. That overflow is not cleared at global route. The detailed
router resolved it, with 0 markers after its rounds, after the finish and
after the ECO (``CHECK router markers left: 0``).

Left open
---------

- Setup at SS misses by 5.8 ps on the tool's extraction. The remaining ends
  are launched by the 14 set index registers that the slew bound kept. A
  fix belongs in the RTL: the ``retry_pending`` and LRU update paths of
  ``miss_unit`` need a register stage, and so does the accumulate into
  ``hidden`` in ``mac_array``.
- The synthesis run's estimate was 110 ps more hopeful than placement on these
  paths, so the 860 ps target is a margin taken from this run alone.
