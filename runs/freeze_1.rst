Layout of the frozen RTL
========================

``make gds`` on the frozen RTL (commit d5ef0e9) and the frozen outline
(283.392 x 190.080 um), from synthesis on, with the scripts of the route_2
record. Every stage ran again, because the RTL and the flow settings had
changed. It took about 35 minutes on CPUs 7 to 14.

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup WNS
     - TNS
     - FF hold WNS
   * - ECO, final
     - -6.8 ps
     - -8.5 ps
     - 10.9 ps
   * - shift, SS and FF
     - 4,567 ps
     - 0
     - 10.9 ps

The figures are the layout tool's own extraction, which read the route_2
layout 3.4 ps worse than sign-off. The layout has 107,621 cells, 14,651 um2
of cell area and no router marker. Sign-off was not run on it before this
stop, so the figures in the README still come from signoff_2, and the IR drop
of this layout is not measured. Global route overflow was not read.
