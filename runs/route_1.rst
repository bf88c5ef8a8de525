Routing
=======

Global route
------------

The clock tree database routed globally with no overflow. The tightest
gcell, at (114.0, 54.7), is 99% full, and no part of the die is over 100%.
Repair on the global routes took setup from -24.7 to -3.0 ps at SS.

.. list-table::
   :header-rows: 1

   * - step
     - SS setup WNS
     - TNS
     - SS hold
     - FF hold
   * - global route
     - -24.7 ps
     - -456.6 ps
     - -3.9 ps
     - -4.4 ps
   * - after repair
     - -3.0 ps
     - -7.2 ps
     - 23.6 ps
     - 10.0 ps

Pin access of the two-port buffers
----------------------------------

The first detailed route stopped at once:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_record_buf.u_store.u_macro/rdata_out[0]
   (fakeregfile_128x64). 210 pins have none ... 158 pins of blocks lie on no track
   of their layer

The record and reorder buffers lie on their side (R90 and R270). Their pins
are 24 nm squares on M4 at the macro edge, 0.144 um apart. Turned, the record
buffer's pins fall half an M5 pitch (24 nm) off the M5 tracks, and the reorder
buffer's 16 nm off the M4 tracks. ``flow/pin_access.tcl`` now moves each
turned macro onto both track grids before global routing, with the supply
vias and straps of its macro grid. The router then found access to every
pin.

Detailed route
--------------

The second detailed route ended with 509 markers after four rounds (metal
spacing 277, end-of-line keep-out 84, end-of-line spacing 69, corner spacing
27, cut spacing 26, shorts 26). Every marker lies on the pin edge of one of
the two turned buffers (274 at y = 179.3 um, 235 at y = 10.5 um):

.. code-block:: text

   18 at ( 8.66 179.28 ) - ( 10.06 179.34 ): more nets than tracks
   16 at ( 5.74 179.28 ) - ( 7.00 179.34 ): pins or wires hemmed in by obstructions or supply wires
   [WARNING DRT-9910] 509 violations are left after 4 rounds; this layout does not close.

Turned on its side, the macro's M4 supply rails run across the pin edge and
end 48 nm from it, between pins that are only 144 nm apart. Every pin must
leave through a V4 to M5 beside a rail end, and the M4 enclosures of those
vias break spacing to the rails. No router setting can cure that. The cure is
in the floorplan: the two buffers must stand upright, like the banks, with
their pin edge facing the logic, so that the pins leave along M4. That change
belongs to the floorplan script and is the next work.

Finish
------

Repair on extracted wires took setup from -5.7 to -0.1 ps at SS. Fillers
fill every row. The router's mending left 584 markers, all at the same two
pin edges, and the extraction for the SPEF reported 52 shorts there.

.. list-table::
   :header-rows: 1

   * - step
     - SS setup WNS
     - TNS
     - SS hold
     - FF hold
     - cells
     - cell area
   * - detailed route, extracted
     - -5.7 ps
     - -14.1 ps
     -
     - 7.1 ps
     - 107,284
     - 14,417 um2
   * - after repair on extracted wires
     - -0.1 ps
     - -0.1 ps
     - 32.5 ps
     - 9.9 ps
     - 109,097
     - 14,551 um2

These figures are the layout tool's own extraction. Sign-off extracts afresh.
