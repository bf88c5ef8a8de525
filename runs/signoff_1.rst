First sign-off run
==================

The whole sign-off run (``signoff run signoff/pattie_ndc.toml --out
build/signoff/pattie_ndc -j 4``) on the routed layout of the route_1 record,
with the DEF and GDS written by ``flow/finish.tcl`` and ``flow/merge_gds.py``.
The stages were run one by one with the committed scripts, not from a clean
checkout through ``make signoff``.

The run did not finish. About 28 minutes in, the machine ran out of memory
and the kernel killed the run's main process (24.6 GB) while the DRC windows,
shift-mode timing at TT and FF, power and the RTL proof were still running.
No report.json and no verdict were written, so every check counts as failed.
The orphaned tool sessions of the run were then stopped.

Checks that passed before the run stopped:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   N/A   antenna      the kit has no antenna rules

Timing
------

The timing reports that the run had written, on its own extraction, give:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - hold WNS
   * - func
     - SS
     - 5.2 ps
     - 32.5 ps
   * - func
     - TT
     - 129.3 ps
     - 21.2 ps
   * - func
     - FF
     - 191.6 ps
     - 7.8 ps
   * - shift
     - SS
     - 4533.7 ps
     - -153.1 ps
   * - shift
     - TT, FF
     - not reached
     - not reached

Functional timing is met at every corner. Shift-mode hold fails on the
paths from the ``clk_reg`` side of the register port into the core's copy of
the command:

.. code-block:: text

   Startpoint: u_reg_port.port_wdata[15]$_DFFE_PP_
   Endpoint: u_reg_file.command_wdata[15]$_DFFE_PP_
                                          -0.1531   slack (VIOLATED)

In shift both clocks come from one tester source and are timed together. The
``clk_reg`` tree has 69 ps of latency and the ``clk_core`` tree about 290 ps,
so a ``clk_reg`` launch into a ``clk_core`` flip-flop misses hold by the
difference. The flow repairs hold in the functional mode only, where the two
clocks are asynchronous and these paths have no hold check. The fix is to
repair hold in the shift mode as well, or to build the ``clk_reg`` tree to the
latency of the ``clk_core`` tree.

Known failures not reached
--------------------------

- routing and drc: the 509 to 584 router markers and 52 shorts at the pin
  edges of the two turned two-port buffers (route_1 record) will fail both.
- rtl: the layout predates a change of ``rtl/mac_array.sv``, so the final
  netlist no longer matches the RTL.
- power and ir: not reached, so the drop by region and the IR map are not
  measured yet. ``scripts/ir_map.py`` writes both once a run leaves
  ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``.
