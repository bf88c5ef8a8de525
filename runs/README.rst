Runs
====

One row a run of the layout flow, newest last. Slack is at SS for setup and at
FF for hold unless noted, from the layout tool's own estimate or extraction
up to the sign-off rows. Area is the standard-cell area without fillers and
taps. Each run that decided something has its own record.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
     - record
   * - placement
     - global placement, ideal clocks
     - -20.9 ps
     - -280.7 ps
     - 23.4 ps (SS)
     -
     -
     - 13,982
     - place_1
   * - tree, stock repair
     - clock tree
     - -43.9 ps
     - -30,188 ps
     - 10.0 ps
     -
     -
     - 14,246
     - tree_1
   * - tree, area price 20
     - clock tree
     - -20.1 ps
     - -75.0 ps
     - 10.0 ps
     -
     -
     - 14,308
     - tree_1
   * - global route
     - global route, repaired
     - -3.0 ps
     - -7.2 ps
     - 10.0 ps
     - 0
     -
     - 14,417
     - route_1
   * - detailed route, turned buffers off track
     - stopped at pin access
     -
     -
     -
     - 0
     - DRT-0073, 210 pins
     - 14,417
     - route_1
   * - detailed route and finish
     - routed, filled, GDS
     - -0.1 ps
     - -0.1 ps
     - 9.9 ps
     - 0
     - 509 (584 after finish)
     - 14,551
     - route_1
   * - first sign-off (stopped, out of memory)
     - sign-off timing, func and shift at SS
     - 5.2 ps (func SS)
     - 0
     - 7.8 ps (func FF); -153.1 ps (shift SS)
     - 0
     - not reached
     - 14,551
     - signoff_1
   * - default-effort netlist (stopped)
     - clock tree repair, stopped
     - about -96 ps
     - -107,584 ps
     -
     -
     -
     -
     - route_2
   * - second layout, global route
     - global route, repaired
     - -26.3 ps
     - -1,393 ps
     - 10.0 ps
     - 88 tracks
     -
     - 14,352
     - route_2
   * - second layout, finish
     - routed, filled
     - -10.7 ps
     - -160.0 ps
     - 11.0 ps
     - 88 tracks at global route
     - 0
     - 14,586
     - route_2
   * - second layout, ECO
     - routed, filled, GDS
     - -5.8 ps
     - -70.2 ps
     - 11.0 ps
     - 88 tracks at global route
     - 0
     - 14,614
     - route_2
   * - second sign-off (three groups)
     - sign-off, all checks
     - -2.4 ps (func SS)
     - -2.4 ps
     - 10.3 ps (func FF); 10.3 ps (shift FF)
     - 88 tracks at global route
     - 0 (116 of 580 windows)
     - 14,614
     - signoff_2
   * - frozen RTL, ``make gds``
     - routed, filled, GDS (no sign-off yet)
     - -6.8 ps
     - -8.5 ps
     - 10.9 ps
     - not read
     - 0
     - 14,651
     - freeze_1
   * - denser grid, finish
     - routed, filled
     - -19.9 ps
     - -339.6 ps
     - 10.9 ps
     - 11 tracks at global route
     - 0
     - 14,614
     - route_3
   * - denser grid, ECO
     - routed, filled, GDS
     - 0.5 ps
     - 0
     - 10.9 ps
     - 11 tracks at global route
     - 0
     - 14,666
     - route_3
   * - third sign-off (whole run)
     - sign-off, all checks, SIGNOFF PASS
     - 5.5 ps (func SS)
     - 0
     - 10.2 ps (func FF); 10.2 ps (shift FF)
     - 11 tracks at global route
     - 0
     - 14,666
     - signoff_3
   * - third sign-off, fresh clone
     - synthesis to GDS and sign-off, SIGNOFF PASS
     - 5.5 ps (func SS)
     - 0
     - 10.2 ps (func FF); 10.2 ps (shift FF)
     - 11 tracks at global route
     - 0
     - 14,666
     - signoff_3
   * - closure trials, bank block at the corner
     - global route, repaired
     - -3.7 ps
     - -3.7 ps
     - 13.0 ps
     - 68 tracks
     -
     - 14,091
     - route_4
   * - closure trials, 4 um corner gap
     - global route, repaired
     - 5.7 ps
     - 0
     - 13.0 ps
     - 18 tracks
     -
     - 14,220
     - route_4
   * - closure trials, routability-driven, density 0.55
     - global route, repaired
     - 10.9 ps
     - 0
     - 13.0 ps
     - 0
     -
     - 14,133
     - route_4
   * - closure layout, finish
     - routed, filled
     - 15.2 ps
     - 0
     - 13.2 ps
     - 0
     - 0
     - 14,212
     - route_4
   * - closure layout, ECO and Vt recovery
     - routed, filled, GDS
     - 15.1 ps
     - 0
     - 13.2 ps
     - 0
     - 0
     - 14,212
     - route_4
   * - fourth sign-off, clean checkout (whole run)
     - synthesis to GDS and sign-off, SIGNOFF PASS
     - 16.1 ps (func SS)
     - 0
     - 13.1 ps (func FF); 13.1 ps (shift FF)
     - 0
     - 0
     - 14,212
     - signoff_4
   * - release run on the signoff_4 build
     - sign-off with ``--release``, SIGNOFF PASS
     - 16.1 ps (func SS)
     - 0
     - 13.1 ps (func FF); 13.1 ps (shift FF)
     - 0
     - 0
     - 14,212
     - release_1_0
   * - DRC review draws 2 to 5 on the signoff_4 build
     - sign-off ``drc`` only, other seeds
     -
     -
     -
     -
     - 28 to 40 M4.S.2 a draw, inside the SRAM abstracts
     - 14,212
     - release_1_0
   * - GDS with empty macro cells, signoff_4 layout
     - sign-off ``drc`` (default draw and seeds 2 to 5) and ``lvs``
     -
     -
     -
     -
     - 0 judged markers in all five draws
     - 14,212
     - stream_1
   * - signoff_5, clean checkout of e2e3e96 beside the locked limits
     - synthesis to GDS and sign-off, SIGNOFF PASS (lock compared)
     - 16.1 ps (func SS)
     - 0
     - 13.1 ps (func FF); 13.1 ps (shift FF)
     - 0
     - 0
     - 14,212
     - release_1_0_1
   * - release run on the signoff_5 build
     - sign-off with ``--release``, SIGNOFF PASS
     - 16.1 ps (func SS)
     - 0
     - 13.1 ps (func FF); 13.1 ps (shift FF)
     - 0
     - 0
     - 14,212
     - release_1_0_1
   * - signoff_6, clean checkout of 43bb130 beside the locked files
     - release 1.1's miss unit, synthesis to GDS and sign-off, SIGNOFF PASS
       (lock compared)
     - 17.3 ps (func SS)
     - 0
     - 13.0 ps (func FF); 13.0 ps (shift FF)
     - 0
     - 0
     - 12,340
     - release_1_1
   * - release run on the signoff_6 build
     - sign-off with ``--release``, SIGNOFF PASS
     - 17.3 ps (func SS)
     - 0
     - 13.0 ps (func FF); 13.0 ps (shift FF)
     - 0
     - 0
     - 12,340
     - release_1_1
   * - signoff_7, clean checkout of 880edb7 beside the locked limits
     - shift case value on the scan flip-flops' ``SE`` pins, synthesis to
       GDS and sign-off, SIGNOFF PASS; layout equal to signoff_6's
     - 17.3 ps (func SS)
     - 0
     - 13.0 ps (func FF); 13.0 ps (shift FF)
     - 0
     - 0
     - 12,340
     - release_1_1_1
   * - release run on the signoff_7 build
     - sign-off with ``--release``, SIGNOFF PASS, record 22 of 22
     - 17.3 ps (func SS)
     - 0
     - 13.0 ps (func FF); 13.0 ps (shift FF)
     - 0
     - 0
     - 12,340
     - release_1_1_1
   * - route_6, scratch clone of b19022e
     - the in-flight count change, synthesis to GDS, then the whole sign-off
       on the bench before its ``inflight`` run, SIGNOFF PASS, record 22 of
       22
     - 24.1 ps (func SS); 17.7 ps in the layout tool
     - 0
     - 13.4 ps (func FF); 13.4 ps (shift FF)
     - 6 tracks over the adjusted capacity at global route, all with free
       tracks
     - 0
     - 12,261
     - signoff_8
   * - signoff_8, clean checkout of c6f258c beside the locked limits
     - synthesis to GDS and sign-off, SIGNOFF PASS (lock compared); layout
       equal to route_6's
     - 24.1 ps (func SS)
     - 0
     - 13.4 ps (func FF); 13.4 ps (shift FF)
     - as route_6
     - 0
     - 12,261
     - signoff_8
