First synthesis and the decoder size
====================================

The first synthesis of the whole RTL at 943 ps, SS, with LVT flip-flops and
LVT and SLVT logic (``make synth`` at commit edfc813, the top of that hour),
gave 92,541 cells with 13,643 registers and 19,768 um2 including 7,736 um2 of
macros. The plan had estimated about 49,000 cells, and the specification's
limit file plans for 100,000.

Synthesis of each unit alone, at the same corner and period, shows where the
cells are:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - ``miss_unit``
     - 42,006
     -
   * - ``mac_array``, 32 MACs
     - 15,996
     - 1,786
   * - ``mac_array``, 24 MACs
     - 12,787
     - 1,928
   * - ``coord_tag`` with both tag arrays
     - 13,604
     -
   * - ``latent_cache``
     - 6,124
     -
   * - ``reg_file``
     - 2,916
     - 765
   * - ``interp``
     - 2,097
     - 311
   * - ``rob``
     - 906
     - 226
   * - ``reg_port``
     - 248
     - 82

Register counts were taken only for the back-end units. The miss unit is the
plan's largest miss. Its wait vectors, pin counters and
the oldest-first selects over 128 slots take about 42,000 cells against the
plan's 19,000 for the tag arrays, pins and request table together.

Decoder size
------------

The requirements accept 24 to 40 multiply-accumulates. 40 would need 320 bits
of weights a cycle from a 256-bit store, so the choice is between 32 and 24.

- 24 MACs save about 3,200 cells (unit figures above), 3.5% of the block, so
  neither size comes near the planned 50,000 cells.
- At 24 MACs one layer-1 and one layer-2 column a cycle give a chain of 32
  dependent column-cycles. The unit testbench measured 38 decode cycles for a
  lone hit, which puts the whole block at about 52 cycles against the limit of
  36. 24 MACs builds and gives exact results at 16 cycles a hit (unit
  testbench, ``tests/units/run.sh``), but misses the latency limit.

We keep 32 MACs, the default of ``mac_array``. The block decodes one hit every
12.00 cycles with every tap hitting and has a lone-hit latency of 30 cycles
(testbench runs ``allhit`` and ``latency`` in ``signoff --only
design,bench``).
