Integration notes
=================

The block is one flat hard macro, ``pattie_ndc``, drawn as an L of
283.392 x 190.080 um less its north-east quarter. The notch corner is at
(141.696, 95.040) um and belongs to the neighbouring block. These notes give
what the cluster top needs from the views. The figures come from the third
sign-off run (``runs/signoff_3.rst``).

Views
-----

``make views`` writes every view into ``build/flow/views`` from the final
layout, once ``make gds`` has run. The drop data come from the whole sign-off
run of that same layout (``make signoff``), and the target stops when the run
in ``build/signoff/pattie_ndc`` was made on another layout.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - what the top does with it
   * - layout
     - ``pattie_ndc.gds``
     - merges it under the block's instance for DRC, LVS and the tape-out
       stream; it holds every cell, filler and tap
   * - abstract
     - ``pattie_ndc.lef``
     - places the block in the L-shaped gap and routes to its pins
   * - netlist
     - ``pattie_ndc.v``
     - flat timing, gate-level simulation and equivalence of the top
   * - timing models
     - ``pattie_ndc_SS.lib``, ``pattie_ndc_FF.lib``
     - times the block as one cell, setup at SS and hold at FF, and balances
       its own tree against the block's clock latency
   * - parasitics
     - ``pattie_ndc.spef``
     - flat timing with the netlist
   * - mode constraints
     - ``pattie_ndc.func.sdc``, ``pattie_ndc.shift.sdc``
     - times the netlist with its parasitics in each mode, and takes the port
       budgets that its own constraints must meet
   * - drop data
     - ``pattie_ndc.VDD.voltage.csv.gz``, ``pattie_ndc.VSS.voltage.csv.gz``
     - adds the block's drop at every node to its own drop from the bumps to
       the pads (Power below)
   * - drop map
     - ``pattie_ndc.ir_map.png``
     - shows where the block's drop lies against the pads
   * - power-virus activity
     - ``pattie_ndc.virus.vcd.gz``, ``pattie_ndc.virus_window.csv``
     - drives its power and drop analysis of the block with the virus window

The abstract blocks every layer from M1 to M9 over the two arms of the L and
leaves the notch free on all of them. The layout tool writes the obstructions
over the whole bounding box, so ``flow/views.tcl`` cuts them to the L. It also
drops the obstruction of the pad layer, which the block does not use and on
which the top lands its bumps. Signal pins lie on their planned edges (Pins
below), and the supply pins are the M9 strap pieces under each pad.

The netlist contains the scan chains and leaves out the fillers, decap cells
and the 3,943 taps (``TAPCELL_ASAP7_75t_L``). None of them has a signal pin,
and the top's timing, simulation and equivalence need none of them. The GDS
keeps them, so a top LVS run against this netlist must take them as
physical-only cells.

Each timing model is written in a session that loads only its own corner,
from the functional constraints without the driving cell. The clock latency
stands in the models as clock tree path arcs on the clock pins (minimum and
maximum over the registers, at zero input slew):

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - FF
   * - ``clk_core``
     - 183.5 to 277.9 ps
     - 116.2 to 167.9 ps
   * - ``clk_reg``
     - 45.7 to 49.2 ps
     - 29.1 to 31.5 ps

The layout tool leaves the exceptions between the two clocks out of the
models, which can only make them tighter. The mode constraints are written in
the slow corner's session, so their port delays count from the mean clock
arrival at SS through a reference register.

The drop data are the sign-off run's voltage files, copied and compressed,
never computed again. Each row gives an instance or grid node, its location
in um and its voltage. The map is drawn from the copies: VDD left, VSS right,
each 2 um bin coloured by its worst drop from 0 to 15.1 mV (the bar at the
virus power), pads outlined in white.

The activity is a VCD of every net of the final netlist (scope
``pattie_ndc_tb/dut``) over the power-virus window, 22,913.486 to
25,403.006 ns, and the window file gives these times with the test, seed and
core period. ``scripts/virus_activity.sh`` runs the testbench's ``virus`` test
on the final netlist with the kit's cell models in the simulator, once in full
to take the window that the testbench prints and once more with the dump. Both
runs must pass and print the same window. It is the window that the sign-off
power check read for the same netlist in its own simulation. The dump holds
nets, not cell pins, so the reading tool must give each net's activity to the
pins on it, as the layout tool does.

Read-back
---------

``make views-check`` reads each view once with the tool that the top would
use, and writes what each read found to ``views_check.log`` in the views
folder. A read fails on an error, on a finding of its own, on a warning that
names a view file (a Liberty, LEF or SPEF line that could not be read) and on
a constraint that matches nothing, the same messages that fail a flow stage.
The figures below are from the views of the final layout that the third
sign-off run judged (DEF sha256 ``c75ead9361a622ae``), written and read with
``make views views-check`` at commit 81c29ea.

.. list-table::
   :header-rows: 1

   * - views
     - read
     - found
   * - abstract
     - layout tool: technology, cell and macro LEFs and the block's LEF
     - 572 signal pins, 150 on M4 on the west edge, 308 on M5 on the north
       edge of the west arm and 114 on M5 on the south edge; 15 VDD and 16 VSS
       pins, each under a pad of its own net, and every pad landed;
       obstructions on 19 layers, none in the notch and none on the pad layer
   * - netlist
     - layout tool: read and linked with the cell and macro LEFs, ports
       compared with the abstract's pins
     - 107,368 cells and 11 macros, no filler or tap, 572 ports equal to the
       abstract's pins in name and direction
   * - timing models
     - timer: each model under a wrapper top with both clocks on its ports,
       zero port delays, clock latency and ``report_checks``
     - the latencies in the table above; setup slack 534.9 ps at SS and
       710.4 ps at FF, hold slack 50.7 ps at SS and 23.9 ps at FF, all at the
       ports
   * - netlist, parasitics and mode constraints
     - timer: netlist linked, SPEF, each mode's SDC, ``check_setup -verbose``
       and ``report_checks`` at SS and FF
     - every loaded net annotated (17 unused adder outputs, which drive
       nothing, have no parasitics);
       ``check_setup`` clean in both modes; slack in the table below
   * - activity
     - layout tool: netlist at SS with the functional SDC and the SPEF, the
       VCD with its scope, ``report_power``
     - 454,900 pins get activity from the dump and none is left without;
       56.2 mW at SS, 36.3 mW of it in the cells, where sign-off found
       36.0 mW in the cells and 78.4 mW in all with the macros at the
       specification's figures
   * - layout and drop data
     - KLayout, and the voltage files read by Python
     - one top cell, ``pattie_ndc``, of 283.392 x 190.080 um and 199 cells,
       none empty; 535,697 nodes a rail, worst drop 11.79 mV (1.87%) on VDD
       and 8.74 mV (1.39%) on VSS

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS, SS
     - hold WNS, SS
     - setup WNS, FF
     - hold WNS, FF
   * - func
     - 0.7 ps
     - 28.3 ps
     - 196.4 ps
     - 10.9 ps
   * - shift
     - 4,580.5 ps
     - 28.4 ps
     - 4,732.7 ps
     - 10.9 ps

No TNS is negative. These slacks come from the flow's own extraction, which
sign-off replaces with its own (its worst functional setup slack was 5.5 ps).

``make views-check-cases`` spoils a view with each sed script in
``tests/cases/views`` and needs the read-back to reject it. The abstract
without its ``hit_valid`` pin was rejected with ``READ FAIL port hit_valid of
the netlist has no pin in the abstract``.

The read-back does not compare the GDS with the abstract, nor a timing model
with flat timing of the netlist, and no top has yet been built from these
views.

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
