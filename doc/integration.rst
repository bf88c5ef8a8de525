Integration notes
=================

The block is one flat hard macro, ``pattie_ndc``, drawn as an L of
283.392 x 190.080 um less its north-east quarter. The notch corner is at
(141.696, 95.040) um and belongs to the neighbouring block. These notes give
what the cluster top needs from the views. The figures come from the third
sign-off run (``runs/signoff_3.rst``).

Views
-----

``make views`` writes them into ``build/flow/views`` from the final layout.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``pattie_ndc.gds``
     - the layout with every cell and macro merged in
   * - ``pattie_ndc.lef``
     - abstract with pins and supply pins, obstructions cut to the L
   * - ``pattie_ndc.box.lef``
     - the same abstract with obstructions over the whole box, as the layout
       tool writes it
   * - ``pattie_ndc_SS.lib``, ``pattie_ndc_FF.lib``
     - timing models, each written in a session of its own corner, from the
       functional constraints without the driving cell
   * - ``pattie_ndc.v``
     - the scan-inserted netlist without fillers
   * - ``pattie_ndc.spef``
     - parasitics of the final layout
   * - ``pattie_ndc.sdc``
     - the functional constraints as the timing models were written with

The drop map of the power virus is ``doc/ir_map.png``. The activity of the
power-virus window comes from the testbench run ``+test=virus``, whose window
is given in ``runs/signoff.csv`` (``bench_virus_start_ns``,
``bench_virus_end_ns``).

Pins
----

Signal pins are on M4 on the west edge (150) and on M5 on the north edge of
the west arm (308) and on the south edge (114), as the plan's floorplan
places them. The east edges and the notch have none. No signal uses M8 or
M9.

Each supply lands on the block through its bump pads. The bumps form one
50 um lattice with VDD and VSS in a checkerboard, 18 pads of 16 um, listed in
the plan (Frozen outline). The block's supply pins are the M9 strap pieces
that run wholly under each pad: 15 for VDD and 16 for VSS. The top must land
each pad on these pins and put no other metal on M9 over the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - mean arrival at the registers, SS
     - mean arrival at the registers, FF
   * - ``clk_core``
     - 943 ps
     - 264 ps
     - 158 ps
   * - ``clk_reg``
     - 5 ns
     - 61 ps
     - 37 ps

The port registers of ``clk_core`` lie within 14.4 ps of the mean arrival.
The timing models carry these latencies, so the top's tree should balance the
block's clock pins against its own registers with them. The two clocks are
asynchronous to each other; the register port crosses with a handshake
(interface, Register port).

Power
-----

Power on the power-virus window is 78.4 mW at SS, 42.4 mW of it in the
macros. The block's own static drop at that power is 11.8 mV (1.87%) on VDD
and 8.7 mV (1.39%) on VSS, measured from its pads. The limit of 3% at 1.25
times the virus power holds for the block and the top together, so the top's
share of the drop from the bumps to the pads is what is left of it. Both
figures rest on typical-only SRAM models and the specification's macro power,
so they are estimates.

Test
----

Sixteen scan chains of 853 or 854 flip-flops run from ``scan_in[i]`` to
``scan_out[i]`` with ``scan_en`` as shift enable, and each passes its pattern
through uninverted. In shift mode both clocks run at 10 ns, and the 84
``clk_reg`` flip-flops follow the ``clk_core`` part of chain 15 behind a
lockup latch. Functional mode holds ``scan_en`` low.
