Pattie-NDC interface
====================

Pattie-NDC takes hit records from the traversal unit, looks up the latent
features of each hit in a small texture cache, blends them, decodes them with
a small int8 network selected by the hit's material set, and returns eight
int8 material parameters per hit in acceptance order. This note gives what is
seen at the ports and registers, fully enough to build a testbench from.
Arithmetic and internal structure are in the Pattie-NDC plan.

Ports
-----

All core ports are sampled and driven on the rising edge of ``clk_core``. The
register port is on ``clk_reg``. Every valid and ready is driven from or
captured by a register at the port.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_reg``
     - in
     - 1
     -
     - register-port clock, 5.0 ns, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``hit_valid``, ``hit_ready``, ``hit_data``
     - in, out, in
     - 1, 1, 64
     - core
     - hit records
   * - ``res_valid``, ``res_ready``, ``res_data``
     - out, in, out
     - 1, 1, 80
     - core
     - results
   * - ``req_valid``, ``req_ready``, ``req_data``
     - out, in, out
     - 1, 1, 48
     - core
     - tile requests
   * - ``fill_valid``, ``fill_ready``, ``fill_data``
     - in, out, in
     - 1, 1, 256
     - core
     - fill beats
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - reg
     - four-phase register access
   * - ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 12, 32
     - reg
     - access command, held while ``reg_req`` is high
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     - both
     - scan shift; ``scan_en`` is 0 in functional use. ``scan_in`` is
       ignored while ``scan_en`` is 0.

Valid/ready ports
~~~~~~~~~~~~~~~~~

A transfer happens on every rising ``clk_core`` edge at which valid and ready
are both high. The sender holds valid and data until the transfer. The block
never waits for its own valid to see a ready, and the testbench may drop or
raise ``res_ready``, ``req_ready`` and ``hit_valid`` in any cycle. The block
may raise and drop ``hit_ready`` and ``fill_ready`` in any cycle, without a
transfer. The fill source must hold ``fill_valid`` and data while
``fill_ready`` is low.

Hit record
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - ``[13:0]``
     - hit tag
     - returned unchanged
   * - ``[15:14]``
     - material set ``m``
     - selects weights, shifts and base addresses
   * - ``[28:16]``
     - fine u
     - unsigned 11.2 fixed point, grid of 2048 texels
   * - ``[41:29]``
     - fine v
     - unsigned 11.2
   * - ``[52:42]``
     - coarse u
     - unsigned 9.2, grid of 512 texels
   * - ``[63:53]``
     - coarse v
     - unsigned 9.2

A hit is accepted while the enable bit is set, fewer than 128 hits are in
flight, and no retry is pending inside the block (the plan's Miss handling
section). ``hit_ready`` can stay low for as long as retries are pending,
several hundred cycles under heavy missing traffic.

Result
~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[63:0]``
     - parameters 0 to 7, int8, parameter 0 in ``[7:0]``
   * - ``[77:64]``
     - hit tag
   * - ``[79:78]``
     - material set

Results leave in the order in which hits were accepted, one per accepted
hit. A hit stays in flight from its acceptance until its result transfers.

Tile request and fill
~~~~~~~~~~~~~~~~~~~~~

A request asks for one 128-byte tile of one grid. ``req_data`` is the byte
address ``base[m][g] + {tile_v, tile_u, 7'b0}`` modulo 2^48, where ``g`` is 0
for the fine grid and 1 for the coarse grid. The fine grid has 512 x 512 tiles
(9-bit ``tile_u`` and ``tile_v``), the coarse grid 128 x 128 (7 bits). A tile
is 4 x 4 texels, and a texel is 8 bytes, one int8 feature a byte with feature
0 in the low byte.

The fill source answers each request with four beats, in request order, tile
after tile, with no beat of another tile in between. Beat ``q`` carries quad
``q`` of the tile, where quad ``q`` holds the texels with
``{v[1], u[1]} = q`` (u and v counted inside the tile). Within a beat,
``fill_data[64k+63:64k]`` holds texel ``{v[0], u[0]} = k``: (even u, even v),
(odd u, even v), (even u, odd v), (odd u, odd v). In memory, the tile's byte
``8 * (4q + k) + f`` is feature ``f`` of that texel.

A fill beat that arrives while no request is outstanding sets the sticky
error bit ``ERROR.fill`` and is dropped. ``fill_ready`` is high except while
the block's four-beat fill buffer is full, or in reset. Requests can be
outstanding up to the block's 24 entries; the fill source may answer at any
latency.

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``:

1. The host drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and then raises
   ``reg_req``. It holds all four until it sees ``reg_ack`` high.
2. The block performs the access in the core domain and raises ``reg_ack``.
   For a read, ``reg_rdata`` is valid from the same edge. It keeps the
   data of the last read until the next read is acknowledged, and a write
   leaves it unchanged.
3. The host drops ``reg_req``. The block then drops ``reg_ack``. The host may
   raise ``reg_req`` for the next access once it sees ``reg_ack`` low.

The block never raises ``reg_ack`` unless ``reg_req`` is high, and a raised
``reg_ack`` stays high until ``reg_req`` is low. An access takes about six
``clk_reg`` cycles at the rated periods. A write takes effect in the core
before ``reg_ack`` rises. The host holds ``reg_req`` low while it asserts
``rst_reg_n``. Addresses count 32-bit registers. A base register may hold
any byte address, and the request address wraps modulo 2^48.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x000 to 0x1FF
     - ``WEIGHT``
     - R/W
     - none
     - weight store: word ``addr[8:3]``, 32-bit slice ``addr[2:0]``
   * - 0x800
     - ``CTRL``
     - R/W
     - 0
     - bit 0 ``enable``; bit 1 ``invalidate`` (write 1, reads 0)
   * - 0x801
     - ``STATUS``
     - R
     -
     - bits 7:0 hits in flight (0 to 128), bits 12:8 request entries in use
       (0 to 24)
   * - 0x802
     - ``ERROR``
     - R/W1C
     - 0
     - bit 0 ``fill``: a fill beat with no request outstanding; bit 1
       ``refused``: an invalidate or base write that was refused
   * - 0x803
     - ``CONFIG``
     - R
     -
     - bits 7:0 the decoder's multiply-accumulate count (32, or 24 in the
       smaller build)
   * - 0x804 + m
     - ``SHIFT[m]``
     - R/W
     - 0
     - bits 3:0 layer-1 shift, bits 7:4 layer-2 shift of material ``m``
   * - 0x810 + 4m + 2g
     - ``BASE_LO[m][g]``
     - R/W
     - 0
     - bits 31:0 of the base byte address of material ``m``, grid ``g``
   * - 0x811 + 4m + 2g
     - ``BASE_HI[m][g]``
     - R/W
     - 0
     - bits 15:0 hold bits 47:32 of that base

Other addresses read 0 and ignore writes. Unused bits read 0.

Weight store
~~~~~~~~~~~~

The store holds 64 words of 256 bits. Word ``16m + i`` is weight word ``i``
of material ``m`` (the plan's Decoder section). A write of slice ``s`` < 7
loads bits ``32s+31:32s`` of a 256-bit staging word and is acknowledged at
once. A write of slice 7 loads bits 255:224 and commits the whole staging word
to store word ``addr[8:3]``; it is acknowledged only after the store write.
The staging word keeps its value after a commit, so a word is written by
eight slice writes, slice 7 last. A read of slice ``s`` reads store word
``addr[8:3]`` in a store cycle and returns bits ``32s+31:32s``.

A commit or read takes the next store cycle and holds the decoder for that
cycle. A material's weights may be rewritten only while none of its hits is
in flight. A hit of that material decoded during the reload uses an undefined
mix of old and new words. Hits of other materials are decoded exactly.
Words 12 to 15 of a material are never read by the decoder and may be
written at any time.

Configuration rules
~~~~~~~~~~~~~~~~~~~

- The hit port accepts nothing while ``CTRL.enable`` is 0. Clearing it stops
  new hits only. Hits in flight finish.
- ``CTRL.invalidate`` clears every tag valid bit, so that later lookups miss.
  Cached tiles carry no base address, so software must write ``invalidate``
  after changing any ``BASE`` register or the texture memory behind it.
- An invalidate, and a write to any ``BASE`` register, is carried out only
  while the block is idle: ``enable`` is 0 and no hit is in flight. Otherwise
  it is ignored and sets ``ERROR.refused``. The idle check is made in the
  core cycle in which the write takes effect, with the ``enable`` bit as it
  was before.
- ``SHIFT`` may be written at any time. A hit of that material in flight
  during the write may use either value.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - Fill beat and bank read on the same bank
     - The read goes first. The beat waits in the fill buffer, so the fill
       port loses no cycle unless the buffer is full.
   * - Two hits need one tile
     - One request is sent. The second hit joins it and both read the tile
       after its fourth beat is written.
   * - Hit looked up in the cycle that its tile's last beat is written
     - The hit counts the tile as present, and reads it no earlier than the
       next cycle.
   * - Weight commit or weight read and the decoder on the store
     - The register access takes the next store cycle. The decoder waits one
       cycle and loses nothing.
   * - Record buffer read port: a result leaving and a hit being looked up
       again
     - The result goes first. The lookup waits.
   * - Register write during traffic
     - ``SHIFT`` and ``CTRL.enable`` take effect before ``reg_ack`` rises,
       and ``hit_ready`` follows ``enable`` one core cycle later. ``BASE`` writes and ``invalidate`` are refused (see above).
   * - A fill beat with no request outstanding
     - Dropped, ``ERROR.fill`` set.
   * - A fill beat with no request outstanding in the core cycle in which a
       write clears ``ERROR.fill``
     - The bit stays set.
   * - Results of several hits ready at once
     - They leave in acceptance order.

Resets
------

Each reset is synchronized in its own clock domain with two flip-flops, and
every register resets synchronously. The register-port reset is also
synchronized into the core domain. Edges below are rising edges of the
domain's clock, counted from the first one at which the reset input is seen
at its new level (edge 1).

Core reset (``rst_core_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

It clears every core control register: ``CTRL``, ``SHIFT``, ``BASE`` and
``ERROR``, every tag valid bit, the request table, the hits in flight and the
decoder. Requests in flight are dropped, and the fill source must be reset
with the core. The SRAM contents stay, so weights survive. The weight staging
word, the commit's word address and the core read-data register have no
reset. A commit that was requested but not yet written when the reset came
is dropped, and the replay below writes it.

- Entry: handshakes on edges 1 to 3 after ``rst_core_n`` falls still count
  as transfers. A hit or fill beat taken then is dropped with everything in
  flight, and a result given then is delivered. Just after edge 3,
  ``hit_ready``, ``res_valid``, ``req_valid`` and ``fill_ready`` are low.
- Exit: the registers leave reset at edge 3 after ``rst_core_n`` rises.
  ``fill_ready`` is high just after edge 3, so the first fill transfer can be
  on edge 4. ``hit_ready`` stays low until ``enable`` is written.
- Minimum length: at least 8 ``clk_core`` cycles and 3 ``clk_reg`` cycles
  low (16 ``clk_core`` cycles at the rated periods). The ``clk_reg`` part
  lets the register side finish a read that it saw acknowledged just before
  the reset, so that the core does not perform the read again and rewrite
  its read-data register while the register side copies it.
- A register access in flight is not lost: the core performs it once it is
  out of reset. An access that the core finished but the register side had
  not yet seen acknowledged is performed again. A slice-7 write then commits
  the same staging word to the same store word again.

Register-port reset (``rst_reg_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

It clears the register-port side of the handshake: ``reg_ack`` is low just
after edge 3 after ``rst_reg_n`` falls. An access in flight is abandoned. The core
either finishes it whole or never starts it. After the reset ends (edge 3
after ``rst_reg_n`` rises) the port accepts a new access only once the core
has finished the old one, so the first ``reg_ack`` may come a few cycles
later than usual. ``reg_rdata`` is not reset.

The core also takes ``rst_reg_n`` through a synchronizer of its own, and it
ignores the request flag while that copy of the reset lasts, from edge 3 of
``clk_core`` after ``rst_reg_n`` falls to edge 3 after it rises. It takes no
new access then and holds its acknowledge low, but an access that it took
before is still finished whole. The register side has cleared the request
flag by edge 3 of ``clk_reg``, before the shortest reset ends, so at power-up
the core never acts on a request flag left at a random value, provided that
the resets keep the power-up order given under Both resets.

- Minimum length: at least 4 ``clk_reg`` cycles and 4 ``clk_core`` cycles
  low (7 ``clk_core`` cycles in the smaller build). The ``clk_core`` part
  holds the core's copy until a store access that the core took just before
  it has finished, so that its acknowledge stays low.

Both resets
~~~~~~~~~~~

Both may be asserted together or overlapping, in any order. At power-up
``rst_reg_n`` must fall before ``rst_core_n`` rises. The block is
ready when both are released and their own exits have passed. No port
accepts a transfer while the logic behind it is in reset: the register port
acknowledges no access that the core has not finished before its reset,
and the core ports are closed as above. An access that the core finished just
before a core reset can still be acknowledged while the reset lasts, because
its acknowledge was already in the synchronizer.
