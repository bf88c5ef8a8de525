Integration notes
=================

The block is one flat hard macro, ``pattie_ndc``, drawn as an L of
283.392 x 190.080 um less its north-east quarter. The notch corner is at
(141.696, 95.040) um and belongs to the neighbouring block. These notes give
what the cluster top needs from the views. The figures come from the eighth
sign-off run (signoff_8, ``runs/signoff_8.rst``), ``make signoff`` from a
clean checkout of commit c6f258c, which carries the mended in-flight count
that STATUS and the idle check read. Its layout was built again from
synthesis at the frozen outline.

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
       stream, with the SRAM macros' own layouts in their empty cells; it
       holds every standard cell, filler and tap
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

The netlist contains the scan chains and leaves out the fillers and the
3,957 tap cells (``TAPCELL_ASAP7_75t_L``). None of them has a signal pin,
and the top's timing, simulation and equivalence need none of them. The GDS
keeps them, so a top LVS run against this netlist must take them as
physical-only cells.

The three SRAM macros (eleven instances) are empty cells in the GDS, which
carry only their names and placements. The top places each macro's own
layout in them when it merges the block. Every standard cell holds exactly
its library layout, with no LEF pins, labels or outlines added
(``runs/stream_1.rst``). Sign-off's DRC and LVS take the macros as black
boxes drawn from their LEF pins and check the block's metal against those
pins. The macros' own layouts are therefore checked only in the top's DRC
and LVS.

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
     - 227.0 to 252.6 ps
     - 138.8 to 157.1 ps
   * - ``clk_reg``
     - 51.6 to 54.7 ps
     - 32.0 to 34.2 ps

The layout tool leaves the exceptions between the two clocks out of the
models, which can only make them tighter.

The mode constraints are the block's own, written by the layout tool in a
session of their own at SS on the final layout with its parasitics. Their
port delays therefore count from the mean clock arrival at SS that sign-off
finds, through a reference register. They keep the port environment that
sign-off assumes, a ``BUFx2_ASAP7_75t_L`` driving every input and 10 fF on
every output, so the read-back and sign-off time the ports alike. A top
that times the block in place replaces both with its own drivers and loads.

The drop data are the sign-off run's voltage files, copied and compressed,
never computed again. Each row gives an instance or grid node, its location
in um and its voltage. The map is drawn from the copies: VDD left, VSS right,
each 2 um bin coloured by its worst drop from 0 to 15.1 mV (the bar at the
virus power), pads outlined in white.

The activity is a VCD of every net of the final netlist (scope
``pattie_ndc_tb/dut``) over the power-virus window, 22,922.916 to
25,412.436 ns, and the window file gives these times with the test, seed and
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
The figures below are from the views of the final layout that the eighth
sign-off run judged, written and read by that run's ``make signoff``.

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
     - 88,808 cells and 11 macros, no filler or tap, 572 ports equal to the
       abstract's pins in name and direction
   * - timing models
     - timer: each model under a wrapper top with both clocks on its ports,
       zero port delays, clock latency and ``report_checks``
     - clock latency 227.0 to 252.6 ps (``clk_core``) and 51.6 to 54.7 ps
       (``clk_reg``) at SS, 138.8 to 157.1 ps and 32.0 to 34.2 ps at FF;
       setup slack 488.0 ps at SS and 694.0 ps at FF, hold slack 50.3 ps at
       SS and 24.1 ps at FF, all at the ports
   * - netlist, parasitics and mode constraints
     - timer: netlist linked, SPEF, each mode's SDC, ``check_setup -verbose``
       and ``report_checks`` at SS and FF
     - every loaded net annotated (266 unused adder outputs, which drive
       nothing, have no parasitics); ``check_setup`` clean in both modes at
       both corners; slack in the table below
   * - activity
     - layout tool: netlist at SS with the functional SDC and the SPEF, the
       VCD with its scope, ``report_power``
     - the window 22,922.916 to 25,412.436 ns, as sign-off's power check
       read it; 375,631 pins get activity from the dump and none is left
       without; 48.6 mW at SS with the macros' Liberty power alone, where
       sign-off found 70.8 mW with the specification's macro figures added
   * - layout and drop data
     - KLayout, and the voltage files read by Python
     - one top cell, ``pattie_ndc``, of 283.392 x 190.080 um and 201 cells,
       177 standard cells equal to their library layout and the three SRAM
       macro cells empty; 591,636 nodes a rail, worst drop 12.38 mV (1.97%)
       on VDD and 9.86 mV (1.57%) on VSS

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS, SS
     - hold WNS, SS
     - setup WNS, FF
     - hold WNS, FF
   * - func
     - 18.3 ps
     - 34.0 ps
     - 194.1 ps
     - 14.0 ps
   * - shift
     - 4,556.1 ps
     - 34.0 ps
     - 4,732.7 ps
     - 14.0 ps
   * - shift, ``scan_en`` to the 141 clock gates' ``SE`` pins
     - 6,430.0 ps
     - 189.4 ps
     - 6,659.7 ps
     - 109.7 ps

No TNS is negative. These slacks come from the flow's own extraction, which
sign-off replaces with its own (its worst functional setup slack was
24.1 ps and its worst hold slack 13.4 ps).

The shift mode holds every scan flip-flop in shift by a case value of 1 on
its ``SE`` pin, found by a query on the scan cells, and leaves ``scan_en``
free. A case value on ``scan_en`` itself would reach the ``SE`` pins of the
141 clock gates as well. The kit's Liberty gives the clock gate's ``CLK`` to
``GCLK`` arc under a condition for the falling edge only, and with ``SE``
constant the read-back's timer takes the conditional arcs and drops the
cell's default arc, so no rising edge reaches the flip-flops behind the
gates, and the 1,280 wait-entry flip-flops of the miss unit and what they
feed are then unconstrained in the shift mode. With ``scan_en`` free, the gates keep their default arc,
and their enables are timed from ``scan_en`` like any input (last row
above). A top that writes its own shift constraints for the block should put
the case value on the same pins:

.. code-block:: tcl

   set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]

``make views-check-cases`` spoils a view with each sed script in
``tests/cases/views`` and needs the read-back to reject it. The abstract
without its ``hit_valid`` pin was rejected with ``READ FAIL port hit_valid of
the netlist has no pin in the abstract``, and the shift constraints with the
case value back on ``scan_en`` with ``READ FAIL check_setup finds the gaps
above``.

The GDS read-back was seen to fail on release 1.0's GDS, whose macro cells
held the LEF abstracts (``READ FAIL macro cells that are not empty``), and on
a copy of it with those cells cleared (``READ FAIL 180 cells differ from
their library layout``).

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
     - 262 ps
     - 159 ps
   * - ``clk_reg``
     - 5 ns
     - 67 ps
     - 40 ps

The port registers of ``clk_core`` lie within 5.6 ps of the mean arrival.
These arrivals are sign-off's and include the clock port's driving cell of
the constraints. The timing models give the latency from the clock pin at
zero input slew (Views, above), and the top's tree should balance
the block's clock pins against its own registers with those. The two clocks are
asynchronous to each other; the register port crosses with a handshake
(interface, Register port). Either clock may run slower than its rated
period, at any ratio, with each reset held for its minimum in both clocks'
cycles (Resets below).

Port budgets
------------

The top must meet these outside delays at each port, counted from the mean
clock arrival at the block's registers (the timing models carry it). The
block's constraints take them as input and output delays, and sign-off times
the block against them in the functional mode.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside delay, at most
     - side
   * - ``hit_*``
     - ``clk_core``
     - 380 ps
     - west
   * - ``res_*``
     - ``clk_core``
     - 425 ps
     - west
   * - ``req_*``
     - ``clk_core``
     - 470 ps
     - north
   * - ``fill_*``
     - ``clk_core``
     - 510 ps
     - north
   * - ``reg_*``
     - ``clk_reg``
     - 2.0 ns
     - south
   * - ``scan_*``, shift mode
     - both, 10 ns
     - 30% of the period
     - every side

Every port is assumed driven by a BUFx2 and loaded with 10 fF. Every data
and handshake bit is registered inside the port, so the block adds one wire
and a buffer to the top's share.

Resets
------

Both resets are active low and asynchronous at the pins, and each is
synchronized in its own domain. The interface note (Resets) gives what each
clears and when each port closes and opens again.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
   * - ``rst_core_n``
     - ``clk_core``
     - 8 ``clk_core`` cycles and 3 ``clk_reg`` cycles low (16 ``clk_core``
       cycles at the rated periods)
   * - ``rst_reg_n``
     - ``clk_reg`` (and a copy in ``clk_core``)
     - 4 ``clk_reg`` cycles and 4 ``clk_core`` cycles low

The fill source must be reset with the core, since requests in flight are
dropped. The two may be asserted in any order or together. At power-up
``rst_reg_n`` must fall before ``rst_core_n`` rises.

Power
-----

Power on the power-virus window is 70.8 mW at SS: 42.3 mW in the macros,
5.1 mW in the clock tree and 2.8 mW of leakage. The block's own static drop
at that power is 12.4 mV (1.97%) on VDD and 9.9 mV (1.57%) on VSS, measured
from its pads; the worst VDD point is the record buffer's supply pin in the
north-west corner, and the worst VSS point a clock buffer of the west arm at
(91.4, 79.9) um. The limit of 3% at 1.25 times the virus power holds for
the block and the top together. At the virus power that is 2.4% (15.1 mV),
of which the block takes at most 12.4 mV, so the top's drop from the bumps
to the pads must stay under 2.7 mV on VDD and 5.2 mV on VSS at the virus
power. Both figures rest on typical-only SRAM models and the specification's
macro power, which sign-off adds to the macros' Liberty power, so they are
estimates.

Test
----

Sixteen scan chains of 712 or 713 flip-flops run from ``scan_in[i]`` to
``scan_out[i]`` with ``scan_en`` as shift enable. Chains 13 and 14 return
their pattern as it went in, and the other chains return it inverted, because
ASAP7's scan flip-flop has only an inverted output and those chains hold an
odd number of inversions. In shift mode both clocks run at 10 ns, and the 84
``clk_reg`` flip-flops follow the ``clk_core`` part of chain 15 behind a
lockup latch. Functional mode holds ``scan_en`` low.
