Pattie-NDC plan
===============

Pattie-NDC is the neural-material decode staging cache of a shader cluster.
It takes hit records from the traversal unit, fetches the latent features of
each hit from a small texture cache, blends them bilinearly and runs a
16-16-8 int8 decoder selected by the hit's material set. Results leave in
acceptance order. The block is one flat level, ``pattie_ndc``, in ASAP7 at
943 ps, with eleven SRAM macros and about 107,000 placed cells (first
estimated at 50,000, see Size and margins). The ports and registers are
specified in the Pattie-NDC interface note. This note gives the arithmetic,
the structure, the floorplan and the clocking.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - core clock
     - 943 ps at SS, 0.63 V, 100 C, 5% OCV; hold also at FF
   * - register-port clock
     - 5.0 ns, asynchronous to the core
   * - modes
     - ``func``; ``shift`` with both clocks at 10 ns
   * - uncertainty
     - setup 28 ps, hold 8 ps
   * - port budgets (outside delay)
     - hit 380 ps, result 425 ps, request 470 ps, fill 510 ps, register port
       2.0 ns, scan 30% of the period
   * - throughput
     - one hit every 12 cycles with every tap hitting (32 MACs); one every 32
       cycles with every tap missing on eight distinct tiles
   * - latency
     - at most 36 cycles from acceptance to result, without contention
   * - threshold mix
     - LVT primary, SLVT at most 32% of instances
   * - starting utilization
     - 54%
   * - routing
     - signals on M1 to M7, M8 and M9 supply only
   * - static IR drop
     - 2.4% of 0.63 V at the power-virus power (3% at 1.25 times it)

Arithmetic
----------

Taps, tiles and sets
~~~~~~~~~~~~~~~~~~~~

For each grid the integer texel is ``iu = u >> 2`` and the fraction is
``fu = u[1:0]`` (likewise ``iv``, ``fv``). The four taps are ``t00`` at
(iu, iv), ``t10`` at (iu+1, iv), ``t01`` at (iu, iv+1) and ``t11`` at
(iu+1, iv+1), each coordinate modulo the grid size (2048 fine, 512 coarse).

.. list-table::
   :header-rows: 1

   * - item
     - fine grid
     - coarse grid
   * - tile
     - ``tile_u = iu[10:2]`` (9 bits)
     - ``tile_u = iu[8:2]`` (7 bits)
   * - set
     - ``{tile_v[1:0], tile_u[1:0]}``
     - ``{tile_v[1:0], tile_u[1:0]}``
   * - tag
     - ``{m, tile_v[8:2], tile_u[8:2]}``, 16 bits
     - ``{m, tile_v[6:2], tile_u[6:2]}``, 12 bits
   * - bank
     - ``{iv[0], iu[0]}``, banks 0 to 3
     - ``4 + {iv[0], iu[0]}``, banks 4 to 7
   * - bank word
     - ``{set, way, quad}``, ``quad = {iv[1], iu[1]}``
     - the same

A footprint spans one, two or four tiles: a second tile in u only when
``iu[1:0] = 3``, in v only when ``iv[1:0] = 3``. Its tiles differ by one in
``tile_u`` or ``tile_v``, so they fall in different sets, also at the grid
edge (tile 511 and tile 0 differ in their low bits). Taps that share a set
share a tile. The four taps of a grid always fall in four different banks,
one each, so a grid is read in one cycle.

Blend
~~~~~

For each grid and feature ``f``::

    s = (4-fu)(4-fv) t00[f] + fu(4-fv) t10[f] + (4-fu)fv t01[f] + fu fv t11[f]
    x[f] = (s + 8) >>> 4

with signed taps and an arithmetic shift, so the result rounds half up and
lies in -128..127. The 16-feature vector is ``x[0..7]`` from the fine grid and
``x[8..15]`` from the coarse grid.

Decoder
~~~~~~~

With ``W1`` (16 x 16) and ``W2`` (8 x 16) int8 weights of material ``m`` and
its shifts ``s1``, ``s2`` (0 to 15)::

    a[j] = sum over i of W1[j][i] x[i]             j = 0..15, 20-bit signed
    h[j] = min(127, max(0, a[j]) >> s1)
    b[k] = sum over j of W2[k][j] h[j]             k = 0..7
    y[k] = min(127, max(-128, b[k] >>> s2))

The shifts truncate towards minus infinity. There are no biases. Parameter
``k`` of the result is ``y[k]``.

Store word ``16m + c`` holds, in byte ``n`` (bits ``8n+7:8n``):

- for ``c`` = 0 to 7: ``W1[n][2c]`` for ``n`` < 16 and ``W1[n-16][2c+1]``
  for ``n`` >= 16, so a word is two input columns of layer 1;
- for ``c`` = 8 to 11, with ``d = c - 8`` and ``n = 8p + k``:
  ``W2[k][4d+p]``, four input columns of layer 2.

Words ``16m+12`` to ``16m+15`` are unused.

Units
-----

Every unit is one module in ``rtl/``. Instance names are fixed because the
floorplan finds the macros through them.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - content
   * - ``u_coord_tag``
     - ``coord_tag``
     - hit port, slot counter, lookup source select, taps, tiles, tags,
       the two ``tag_array`` instances and the one-cycle compare
   * - ``u_miss_unit``
     - ``miss_unit``
     - allocate stage, line state (pending, pins, LRU), 24-entry request
       table, request port, fill sequencer, slot state, retry and issue
   * - ``u_latent_cache``
     - ``latent_cache``
     - eight ``sram_bank`` (``g_bank[0..7].u_bank``), bank address select,
       four-beat fill buffer, registered read data
   * - ``u_record_buf``
     - ``record_buf``
     - ``sram_2p`` (``u_store``) holding each hit record at its slot
   * - ``u_interp``
     - ``interp``
     - blend, one grid per cycle
   * - ``u_mac_array``
     - ``mac_array``
     - feature queue, decoder (parameter ``MACS``), ``sram_weight``
       (``u_weight``), requantization
   * - ``u_rob``
     - ``rob``
     - ``sram_2p`` (``u_store``), done vector, retirement, result port
   * - ``u_reg_port``
     - ``reg_port``
     - ``clk_reg`` side of the register handshake
   * - ``u_reg_file``
     - ``reg_file``
     - core side: registers, staging word, store access
   * - ``u_rst_core``, ``u_rst_reg``
     - ``reset_sync``
     - reset synchronizers
   * -
     - ``clock_gate``, ``sync_bit``, ``sram_bank``, ``sram_2p``,
       ``sram_weight``
     - wrappers of the ICG cell, the two-flop synchronizer and the macros

Inside each SRAM wrapper the macro is ``u_macro`` and its clock comes from a
``clock_gate`` enabled by the access, with ``scan_en`` as test enable. The
kit's Liberty charges 1.345 pJ for every clock edge of a macro, so an
ungated bank would burn 1.4 mW at 1.06 GHz while idle.

Signals between units
~~~~~~~~~~~~~~~~~~~~~

Every signal below is driven from a register unless noted.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``tap_valid``, ``tap_grid``, ``tap_slot[6:0]``, ``tap_material[1:0]``,
       ``tap_frac[3:0]``, ``tap_data[255:0]``
     - ``u_latent_cache`` to ``u_interp``
     - read data of one grid of one hit: taps ``t00``, ``t10``, ``t01``,
       ``t11`` from bit 0 up, fractions ``{fv, fu}``; the fine grid of a hit
       comes before its coarse grid, and no other hit's grid comes between
   * - ``feat_valid``, ``feat_slot[6:0]``, ``feat_material[1:0]``,
       ``feat_x[127:0]``
     - ``u_interp`` to ``u_mac_array``
     - the 16-feature vector, ``x[0]`` in the low byte
   * - ``blend_credit``
     - ``u_mac_array`` to ``u_miss_unit``
     - one pulse for each freed entry of the two-entry feature queue; the
       front end starts with two credits after reset and spends one when it
       starts a hit's bank reads
   * - ``dec_valid``, ``dec_slot[6:0]``, ``dec_params[63:0]``
     - ``u_mac_array`` to ``u_rob``
     - decoded parameters of one hit
   * - ``retire``
     - ``u_rob`` to ``u_coord_tag``
     - a result transferred; the slot is free
   * - ``ret_rd_en``, ``ret_rd_slot[6:0]``; ``ret_rd_data[15:0]``
     - ``u_rob`` to ``u_record_buf``; back, one cycle later
     - tag and material of the head (``{m, tag}``); this read always wins
   * - ``cfg_enable``, ``cfg_invalidate``, ``cfg_base[383:0]``
     - ``u_reg_file`` to the front end
     - enable, invalidate pulse, base ``2m+g`` in bits ``48(2m+g)+47:48(2m+g)``
   * - ``cfg_shift[31:0]``
     - ``u_reg_file`` to ``u_mac_array``
     - ``SHIFT[m]`` in bits ``8m+7:8m``
   * - ``stat_inflight[7:0]``, ``stat_entries[4:0]``, ``fill_error``
     - front end to ``u_reg_file``
     - status. ``stat_inflight`` gives the hits in flight after the last
       edge, as the in-flight register less the ``retire`` pulse.
       ``fill_error`` is a pulse.
   * - ``wst_req``, ``wst_we``, ``wst_word[5:0]``, ``wst_wdata[255:0]``;
       ``wst_done``, ``wst_rdata[255:0]``
     - ``u_reg_file`` to ``u_mac_array``; back
     - a store access from the register port. ``wst_done`` is high for one
       cycle, with ``wst_rdata`` valid for a read, and ``wst_req`` falls at
       the edge that takes it.
   * - ``reset_core``, ``reset_reg``, ``reset_reg_core``
     - ``u_rst_core`` to the core units, ``u_rst_reg`` to ``u_reg_port``,
       ``u_rst_reg_core`` to ``u_reg_file`` (``port_reset``)
     - Every unit's reset is active high and synchronous.

Pipeline
--------

A lone hit whose taps all hit goes through these stages. Cycle 0 ends with
the edge that takes the hit from the port.

.. list-table::
   :header-rows: 1

   * - cycles
     - stage
     - unit
   * - 1
     - accept: record written, slot given
     - ``coord_tag``, ``record_buf``
   * - 2
     - taps, tiles, sets and tags
     - ``coord_tag``
   * - 3
     - tag read, compare and way select for all eight taps
     - ``coord_tag``
   * - 4
     - allocate and pin
     - ``miss_unit``
   * - 5 to 7
     - bank reads, fine then coarse, registered read data
     - ``latent_cache``
   * - 8 to 9
     - blend, one grid a cycle
     - ``interp``
   * - 10
     - transfer to the south arm
     - ``mac_array``
   * - 11 to 20
     - layer 1: eight store words, multiply, accumulate
     - ``mac_array``
   * - 21 to 26
     - layer 2: four store words, multiply, accumulate
     - ``mac_array``
   * - 27 to 28
     - requantize and write ``rob``
     - ``mac_array``, ``rob``
   * - 29 to 31
     - retire: read ``rob`` and ``record_buf``, result register
     - ``rob``

That gives 31 cycles against the limit of 36. The five cycles left cover a
slower decoder schedule. A hit that waited for a fill adds a ready select, a
record read and a second lookup.

Miss handling
-------------

Line state
~~~~~~~~~~

Each grid has 16 sets of 4 ways. A line holds a tag, ``valid``, ``pending``
(allocated, fill not complete), a pin count and its LRU age. A lookup classes
each tap as a hit (tag equal, valid), a pending hit (tag equal, pending) or a
miss.

A pending line has exactly one open request entry, the one allocated for it,
so the line keeps no entry number of its own. The allocate stage finds the
entry of a pending tap by comparing the tap's grid, set and way with the open
entries of the request table (Requests and fills).

The pin count moves by at most one a cycle and is only ever compared with
zero and one, so each line keeps it as an 8-bit linear-feedback up/down
counter (XNOR feedback on bits 8, 6, 5 and 4, all-zero for no pin). A step
up shifts left and a step down shifts right, with no carry chain. The count
never exceeds 128 (one pin for each slot), well under the counter's 255
states.

Allocate stage
~~~~~~~~~~~~~~

The allocate stage acts on a lookup one cycle old, so it first corrects the
lookup with what changed in between:

- a hit on a way that the previous allocate took as a victim becomes a miss;
- a miss on a tile that the previous allocate took becomes a pending hit on
  that line;
- a pending hit whose line completes in this or the previous cycle becomes a
  hit.

The lookup being corrected and the one before it both sit one stage
earlier in the coordinate and tag unit, so that unit registers the set and
tag compares between every tap and the four taps of its grid in the previous
lookup (``lk_prev_set_eq``, ``lk_prev_tag_eq``), and the set compare against
its grid's completion one cycle earlier (``lk_done_set_eq``). The allocate
stage then reads one bit for each pair, gated by whether that tap allocated.
The compares had been the first seven gates of its longest path (runs
record route_4).

These corrections close review finding R3 without putting the victim choice
behind the compare in one cycle. The plan had asked instead to exclude from
the victim choice every way that the lookup stage hits in the same cycle;
both keep a hit from reading a line that was taken from it, and ours keeps
the one-cycle compare path short.

Then each distinct missing tile needs a victim way in its set, the least
recently used among ways that are neither pinned nor pending, and a free
request entry. Free entries are counted as of the previous cycle. A hit takes
all its victims and entries at once, or none, in which case it is marked for
retry and holds nothing. Otherwise every distinct line that the hit uses is
pinned (once per hit), the new lines turn pending with their entries, and
the hit waits for every entry it allocated or joined.

Slot state
~~~~~~~~~~

Each of the 128 slots has a waiting flag, a retry flag, and for each grid the
entry that it waits for with a flag that it still waits. Within one grid the
fill buffer writes its oldest beat first, so that grid's tiles complete in
table order. A hit that waits for several entries of a grid therefore needs
to hold only the youngest of them. When a completion of that grid names it,
every older entry of the grid is complete too, and the flag clears. Across
the two grids completions come in any order, hence one entry for each grid.

- Both entries and both flags are written whenever the slot is marked
  waiting. Entries that the hit allocates are younger than every entry in the
  table, so a grid in which it allocates waits for its last new entry: the
  tail plus the number of new entries up to and including that grid, less
  one, modulo 24. A grid in which it allocates nothing waits for the
  youngest, in table order from the head, of the open entries that its
  pending taps found. These are the taps still pending after the allocate
  stage's corrections, exactly those whose entries 1.0.1 put into the wait
  vector. A grid with neither does not wait and its flag is cleared.
- Each slot's two entries are clocked through a clock gate of their own,
  enabled only when the slot is marked waiting, so 1,280 flip-flops take no
  hold multiplexer and see no clock edge while they hold. The flags are not
  gated, because completions clear them. In shift the gates pass the clock
  (``scan_en`` on their test enable).
- An entry is freed only at the head, after its completion, and the flag
  clears at that completion. So while the flag is set the entry is open and
  cannot be reused, and an entry number that a slot still holds after the
  flag cleared is never read. Entries and flags are not reset, since they
  are read only while the slot waits. The open flags of the table are reset
  with the table, so no stale open entry survives a reset in mid-traffic.
- The slot is ready when it waits and neither grid's flag is set. This is
  the 1.0.1 rule of an empty 24-bit wait vector, cycle for cycle.
- A first lookup whose eight taps all hit goes straight to the two-entry
  issue queue with its ways. If the queue is full it is marked ready instead.
- A hit that waits is marked ready when neither grid's flag is set. The oldest
  ready hit (by age from the oldest slot in flight) is looked up again, with
  its record read from ``record_buf``, and its lines are already pinned, so
  every tap hits and it enters the issue queue.
- Each completed tile and each pin count that falls to zero sets a retry
  request. While it is set, the oldest hit marked for retry is looked up
  again and allocates as at its first lookup. Review finding R1 is the case
  that needs the pin-release trigger.
- The lookup stage takes, in order: a ready hit, a retry, a new hit. While a
  retry request is set, no new hit is accepted.
- One oldest-first select serves the ready hits and the retries. A cycle
  plans at most one of them, and a ready hit goes first, so the select takes
  the ready flags whenever a ready hit can be planned and the retry flags
  otherwise. Its choice is one-hot and clears the flag that it took.

Rules settled by the protocol models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Murphi models in the Pattie-NDC protocol models note found no fault in
the rules above, and their writer had to settle these points, which the RTL
follows:

- The retry request clears when the lookup takes a retry, or when it is set
  while no hit is marked for retry. A trigger in the same cycle wins over the
  clear.
- Free entries are counted at the start of the cycle, so an entry freed in a
  cycle is reused from the next one.
- The lookup priority is strict. A retiring result takes the record-buffer
  read port, so a ready or retried hit waits that cycle, and a new hit waits
  behind both.
- The hit port register can refill in the cycle in which it is taken, so new
  hits reach the compare on back-to-back cycles. The join correction exists
  for exactly that case.
- A retried hit whose taps all hit is treated as a first lookup. A ready hit
  that finds the issue queue full is marked ready again.
- A pin released and taken in the same cycle never reaches zero, so it
  triggers no retry.

Requests and fills
~~~~~~~~~~~~~~~~~~

The request table is a 24-entry queue in allocation order. Each entry holds
its grid, material, tile and victim way, an open flag (allocated, tile not
complete) and a done flag (complete, not yet freed at the head). Requests leave in
that order. Fills return in that order, so each beat belongs to the oldest
entry that has been sent and not yet filled. A beat goes into a four-entry
fill buffer and is written into the four banks of its grid at
``{set, way, quad}`` in the first cycle in which no bank read uses that grid.
A tile completes when its fourth beat is written into the banks, not when
the beat is taken from the port: only then does the line turn valid, its
entry free, its waiting hits see the entry done, and the completion
correction above apply.

Issue
~~~~~

The head of the issue queue starts when the front end holds a blend credit.
It reads the fine grid in one cycle and the coarse grid in a later one, each
in a cycle in which a bank read is free; reads go before buffered fills. A
grid's read releases the pins of that grid's lines.

Decoder schedule
~~~~~~~~~~~~~~~~

The store gives one 256-bit word a cycle. With 32 MACs a hit needs twelve
words: layer 1 takes eight (two input columns of 16 each), layer 2 four (four
columns of eight). Layer 1 of one hit and layer 2 of the previous one share
the store, one word a cycle, so a sustained stream decodes a hit every 12
cycles. A register access to the store takes the next store cycle and holds
the decoder for that cycle, so a weight reload never waits for a gap between
hits (review finding R7). With ``MACS = 24`` a cycle does one layer-1 column
(16 products) and one layer-2 column (8 products), 16 cycles a hit.

Size and margins
----------------

- Throughput: 12 store words a hit at one a cycle gives 12 cycles. 40 MACs
  would need 320 bits of weights a cycle from a 256-bit store.
- All taps missing on eight distinct tiles: 32 beats a hit at one a cycle.
  A hit takes its eight entries at once, so 24 entries keep three hits in
  flight and cover a fill latency of about 55 cycles at full rate; the
  testbench's fill source answers 40 cycles after a request. Sixteen entries
  would give 37 to 38 cycles a hit (review finding R2).
- One-cycle compare: clock to Q, set-index fan-out to 16 sets, a 16:1 mux of
  four ways, a 16-bit compare and the way select, about 350 ps at SS against
  943 ps less 28 ps of uncertainty and 5% derate. Miss handling stays out of
  that cycle.
- Ports: every valid, ready and data bit is registered at the port, so the
  internal share of each budget is one wire and a buffer.

Decoder size
~~~~~~~~~~~~

We keep ``MACS = 32``. At 40 the store would have to give 320 bits of
weights a cycle, against its 256. At 24 we would save about 3,200 cells in
the first synthesis (runs record synth_1), under 4% of the block, but the
decoder takes 38 cycles for a lone hit, which puts the block at about 52
cycles against the latency limit of 36. At 32 the block decodes one hit
every 12 cycles with every tap hitting, and a lone hit takes 30 cycles (runs
record signoff_2).

Cells by unit
~~~~~~~~~~~~~

We first estimated about 50,000 cells for the whole block, with no figure
for each unit. The table gives each unit synthesized alone with the settings
of the flat run (``make unit-sizes``): release 1.0.1 (unit synthesis of
e01e5b5) and release 1.1 (unit synthesis of 2c1161d), where only the miss
unit changed. A unit's cells include its macros and clock gates.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - ``miss_unit``, release 1.0.1
     - 41,260
     - 6,281
   * - ``miss_unit``, release 1.1
     - 25,679
     - 4,129
   * - ``coord_tag`` with both ``tag_array``
     - 16,629
     - 2,701
   * - ``mac_array`` at ``MACS = 32``
     - 14,331
     - 1,794
   * - ``latent_cache``
     - 6,288
     - 1,392
   * - ``reg_file``
     - 2,804
     - 765
   * - ``interp``
     - 2,365
     - 311
   * - ``rob``
     - 931
     - 226
   * - ``reg_port``
     - 251
     - 82
   * - ``record_buf``
     - 30
     - 0
   * - ``reset_sync``, three instances
     - 15
     - 6
   * - sum of the units, 1.0.1
     - 84,904
     - 13,558
   * - whole block, flat synthesis of the same RTL, 1.0.1
     - 87,873
     - 13,558
   * - sum of the units, 1.1
     - 69,323
     - 11,406
   * - whole block, flat synthesis, 1.1
     - 72,130
     - 11,406
   * - whole block, first estimate
     - about 50,000
     -

In 1.0.1 the units summed to 2,969 cells (3.4%) fewer than the flat run,
and in 1.1 to 2,807 fewer. Registers agree unit by unit, so the difference
lies in how the logic is mapped. Release 1.0.1 synthesized to 1.76 times the
first estimate, and its miss unit alone held 47% of it; release 1.1
synthesizes to 1.44 times the estimate, with 37% in the miss unit. In 1.0.1
four units held 92% of the cells:

- ``miss_unit`` keeps a 24-bit wait vector for each of the 128 slots (3,072
  flip-flops), loaded at allocation and cleared by up to two completions a
  cycle. It also holds an 8-bit pin count for each of the 128 lines, raised
  by eight taps and lowered by four reads a cycle, the LRU ages and request
  entries of the lines, the 24-entry request table read by entry, and two
  oldest-first selects over 128 slots.
- ``coord_tag`` holds the tags of both grids in flip-flops (64 lines of 16
  and of 12 bits), each line written from any of four taps. Its eight
  lookups each read four ways through a 16:1 mux and compare them, and it
  registers the compares against the previous lookup for the allocate stage.
- ``mac_array`` has 32 int8 multipliers with registered 16-bit products, the
  registered 256-bit weight word that fans out to all of them, and 24
  accumulators of 20 bits.
- ``latent_cache`` is mostly its four-beat fill buffer (1,024 flip-flops)
  and the registered read data, while the eight banks take most of its area.

Miss unit by structure
^^^^^^^^^^^^^^^^^^^^^^

The breakdown below is of the miss unit synthesized alone as in the table
above (unit synthesis of e01e5b5, whose miss unit equals release 1.0.1's),
made by ``make miss-breakdown`` (``scripts/miss_breakdown.py``). A register
counts to the structure that its name belongs to. A logic cell counts to the
structures whose registers or output ports it feeds. Where it feeds several,
it is split evenly between them, and the largest such groups are listed
after the table. The allocate decision feeds nearly every structure, so
most of its logic shows up as shared.

.. list-table::
   :header-rows: 1

   * - structure
     - registers
     - logic, own
     - logic, shared
     - cells
   * - allocate stage
     - 30
     - 10
     - 317
     - 357
   * - line state: pin counts
     - 1,152
     - 5,990
     - 1,368
     - 8,510
   * - line state: LRU ages
     - 256
     - 2,052
     - 397
     - 2,705
   * - line state: request entry of each line
     - 640
     - 3,226
     - 762
     - 4,628
   * - request table
     - 655
     - 4,373
     - 553
     - 5,581
   * - fill sequencer
     - 13
     - 147
     - 1
     - 161
   * - slot state: wait vectors
     - 3,072
     - 8,225
     - 1,045
     - 12,342
   * - slot state: waiting and retry flags
     - 256
     - 430
     - 2,070
     - 2,756
   * - the two oldest-first selects
     - 14
     - 310
     - 3,135
     - 3,459
   * - issue queue
     - 193
     - 332
     - 235
     - 760
   * - miss unit
     - 6,281
     - 25,095
     - 9,884
     - 41,260

The largest shared groups are the selects with the slot flags (3,373
cells, the ready and retry flags feeding the prefix chains), the pin counts
with the selects (1,653, the pin-zero trigger of the retry request), and
the allocate decision feeding seven to nine structures (2,163). The line
pending flags live in the tag arrays of ``coord_tag`` and are not counted
here.

Release 1.1 target
^^^^^^^^^^^^^^^^^^

The structures below change (Miss handling). The savings are estimated from
the breakdown, and their sum is the release's target.

.. list-table::
   :header-rows: 1

   * - structure
     - change
     - cells now
     - estimate after
     - saving
   * - wait vectors
     - one entry number and flag for each grid, 12 bits a slot instead of 24
       and two 5-bit compares instead of 24 clear gates
     - 12,342
     - 4,300
     - 8,000
   * - request entry of each line
     - found among the 24 open table entries by compare, so the 640 line
       registers, their write from eight taps and their eight 64:1 reads go
     - 4,628
     - 1,300
     - 3,300
   * - oldest-first selects
     - one select shared by ready hits and retries
     - 3,459
     - 1,900
     - 1,500
   * - pin counts
     - linear-feedback up/down counters, no carry chain
     - 8,510
     - 7,000
     - 1,500
   * - total
     -
     -
     -
     - 14,300

The target is 14,300 cells fewer in the flat synthesis, with placed cells
and cell area falling in proportion. We leave three structures as they are.
The LRU ages (2,705) are 2 bits a line with a 4-way update, already small.
The request table (5,581) is mostly its write from any of eight taps into
any of 24 entries and its read for the request address, and its width is
set by the tile address. The issue queue and fill sequencer together are
under 1,000 cells.

Two attempts were built. The first kept every wait entry as a plain
register with a hold multiplexer. The second, which release 1.1 keeps,
clocks each slot's two entries through a clock gate enabled when the slot is
marked waiting. The breakdown of each comes from ``make miss-breakdown`` on
its unit synthesis (the second at commit 2c1161d), the flat figures from the
flow's synthesis, and the placed figures from the flow's final database.

.. list-table::
   :header-rows: 1

   * - structure
     - 1.0.1
     - first attempt
     - release 1.1
     - saving
   * - wait vectors and entries of pending lines
     - 16,970
     - 9,334
     - 6,591
     - 10,379
   * - oldest-first selects with the slot flags
     - 6,215
     - 4,297
     - 4,243
     - 1,972
   * - pin counts
     - 8,510
     - 5,512
     - 5,597
     - 2,913
   * - LRU ages, request table, allocate stage, fill sequencer, issue queue
     - 9,564
     - 9,332
     - 9,248
     - 316
   * - miss unit, unit synthesis
     - 41,260
     - 28,475
     - 25,679
     - 15,581
   * - whole block, flat synthesis
     - 87,873
     - 76,095
     - 72,130
     - 15,743
   * - whole block, placed cells
     - 105,939
     - 91,123
     - 89,366
     - 16,573
   * - whole block, placed cell area (um2)
     - 14,212
     - 12,375
     - 12,290
     - 1,922

The first attempt saved 11,778 cells in the flat synthesis and missed the
target of 14,300. Its wait entries kept 8,833 cells against the estimate of
4,300: each of the 1,280 entry flip-flops took a hold multiplexer and an
inverter for its output. With the clock gates the entries lose both, for 128
gates, and release 1.1 saves 15,743 cells in the flat synthesis, 16,573
placed cells and 1,922 um2 of placed cell area, which meets the target. The
shared select saved less than estimated, as review finding K5 expected, and
the pin counters more. The trial figures of the first attempt came from an
uncommitted build of the same plan with the hold multiplexers in place.

The last layout placed 107,368 cells from 89,674 synthesized, 20% more
(sign-off figures of runs record signoff_3). Placement and repair add the clock tree, hold and
repair buffers (12,276 buffers in that layout), the scan-enable tree and
lockup latch, and tie cells. The layout's 3,943 tap cells and its fillers are
not in that count.

Clocks and resets
-----------------

``clk_core`` runs everything but the register-port side, which runs on
``clk_reg``. The register port crosses with a four-phase handshake: the
address, write flag and write data are held in ``clk_reg`` registers while
the request flag crosses through a ``sync_bit``; the read data is held in a
core register while the acknowledge flag crosses back. Each reset is
synchronized in its own domain by ``reset_sync`` (two flip-flops), and every
register resets synchronously, because ASAP7 scan flip-flops have no reset
pin. ``rst_reg_n`` is also synchronized into the core domain
(``u_rst_reg_core``), and the core takes no request while it is asserted.
Without that, a core that leaves reset before the ``clk_reg`` side has
cleared its request flag at power-up would run a command with a random
address. The copy guards only a core that leaves reset after the copy is
asserted, hence an order of the two resets at power-up. Reset effects, that
order and minimum lengths are in the interface note.

The layout meets setup at SS before its last step. That step, an ECO on
the routed database, then adds margin with useful skew: a register that
captures a near miss and keeps slack onward is clocked through an added leaf
buffer, and a register that launches near misses moves one or two levels up
the tree. Registers on port paths keep the tree's own arrival, so the port
timing seen at integration is unchanged. The same step then puts cells with
40 ps of slack or more back from SLVT to LVT, and returns any that leave a
path under 20 ps.

Test
----

Full scan in 16 chains of near-equal length. The ``clk_reg`` flip-flops sit
behind a lockup latch, so the two clocks never meet unlocked in a chain, and
no chain ends on a synchronizer's first stage. Clock gates are ICG cells with
``scan_en`` as test enable. In ``shift`` both clocks run at 10 ns.

Floorplan
---------

The bounding box is 3 wide by 2 high. The L1 tag pipeline takes its
north-east quarter, and our outline is the remaining L, drawn as a six-point
polygon die.

- West arm, full height: ``miss_unit`` along the north edge with the request
  and fill pins; below it the eight banks as one block across the middle of
  the arm, two stacked banks a column, columns facing in pairs with their
  pins inward, so fill data drops in from the north and 512 bits of read data
  meet in the channels where ``interp`` sits; ``coord_tag`` and
  ``record_buf`` by the hit pins on the west edge.
- Inner corner: the 128-bit feature vector is registered at both ends of its
  run into the south arm.
- South arm: ``mac_array`` with ``sram_weight``, its pin edge facing the
  array so that the 256-bit word fans out locally; ``reg_file`` and the
  register-port pins on the south edge beside it.
- West arm, south end: ``rob`` by the result pins.
- Macros keep a 5 um halo and sit flush with rows, so no row beside them is
  shorter than 14 um. The notch edges carry no pins.

Frozen outline
~~~~~~~~~~~~~~

The RTL was frozen at commit d5ef0e9, and the outline with it (``die_size``
in the flow settings). The outline came from the synthesized netlist after the
scan swap: 12,959 um2 of cells and 7,736 um2 of macros need 38,323 um2 of core
at 54% utilization.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bounding box
     - 283.392 x 190.080 um (3:2 on the 0.432 um and 2.16 um grids)
   * - notch (neighbour's quarter)
     - x from 141.696 um, y from 95.040 um, to the box's north-east corner
   * - core of the L
     - 38,374 um2
   * - bump lattice
     - 50 um pitch, first pad centre at (16.5, 16.5) um, VDD there and
       VDD and VSS alternating along rows and columns
   * - pads
     - 18 wholly over the L, 9 VDD and 9 VSS, least clearance to an edge
       8.5 um

VDD pads sit at (16.5, 16.5), (16.5, 116.5), (66.5, 66.5), (66.5, 166.5),
(116.5, 16.5), (116.5, 116.5), (166.5, 66.5), (216.5, 16.5) and
(266.5, 66.5) um. VSS pads sit at (16.5, 66.5), (16.5, 166.5), (66.5, 16.5),
(66.5, 116.5), (116.5, 66.5), (116.5, 166.5), (166.5, 16.5), (216.5, 66.5)
and (266.5, 16.5) um. A row or column of pads never crosses the notch edges
at x = 141.696 um and y = 95.040 um. From the freeze on, an RTL change needs a
reason from a report, a review or a failing test.

The 54% is the starting utilization from which the outline was set, and it
stands met at the freeze. The outline never grows after the freeze, and since
its notch is the neighbour's it does not shrink either. A smaller netlist
therefore fills less of it. After the freeze the floorplan check judges that
the outline is the frozen one and that the utilization stays under its upper
band (66%), and it reports the utilization. The lower band of 52% applies
before the freeze only. Release 1.1's miss unit places at 50.1% of the frozen
core (layout of commit 2c1161d). Nothing is added to fill the outline. The
3:2 L with its quarter notch that would hold the release 1.1 netlist at 54%
(10,797 um2 of cells after the scan swap and 7,736 um2 of macros, 34,320 um2
of core) would measure 266.976 x 181.440 um with the notch from
(133.488, 90.720) um. This is computed with the floorplan's own sizing rule,
not laid out.

Power
-----

Rails on M1 and M2, straps on M5 to M7 and a mesh on M8 and M9 under the
bumps. The base grid is the lightest that passed the drop bar in every region
in the trials of runs record route_3: M5 (0.12 um) and M6 (0.288 um) straps
every 5.4 um, so each row's rails reach M5 through a via stack every 2.7 um,
and M7 straps (0.544 um) every 10.8 um. A base grid sized for the mean
current, with all three layers at 10.8 um, failed in every region once the
drop was scaled by region. The macros take their supply on M4 rails, and
their macro grids cross those rails with M5 straps every 1.08 um, twice as
dense as before, because the macro supply pins were the worst points of the
drop. The mesh is 1.6 um wide on an 8 um pitch, and M8 and M9 carry nothing
else. The bumps lie on one 50 um lattice shared by both supplies, with
VDD and VSS alternating in a checkerboard, so each supply has a bump every
50 um along the diagonals and about one bump per 5,000 um2 of the L. Each
bump is a 16 um pad, kept only where the pad lies wholly over the L, and the
lattice is anchored with the outline so that no pad crosses a notch edge.
Each pad lands on the M9 straps of its own net that run wholly under it, and
those strap pieces are the block's supply pins (15 for VDD and 16 for VSS).
The IR analysis feeds each net over them and nowhere else.

The drop limit is 3% of 0.63 V at 1.25 times the power-virus power, which is
2.4% (15.1 mV) at the virus's own power, since static drop scales with
current. Power is taken at the SS corner with the macros at 2.0 mW a bank,
3.5 mW for the weight store and 1.5 mW a two-port buffer on top of their
Liberty power. These SRAM figures rest on abstract models and are estimates.

Hot spots
~~~~~~~~~

Hot spots are found on the placed design, before the clock tree, by the
layout tool's own static drop analysis (``make hotspots``). The activity is a
gate-level simulation of the placed netlist running the testbench's virus
test, over the window that the test prints. Each macro draws its fixed power
from the specification, and each net is fed over the M9 pieces under its
pads. The rule is per net, since the two nets have their worst points in
different places:

- the core is cut into 10.8 um tiles, and a tile of one net is a hot spot
  when its worst node drops more than 9.12 mV on that net;
- 9.12 mV is the bar (15.1 mV) less 1 mV of margin, less 1.47 mV for the
  growth from placement to the final layout (clock tree and repair buffers,
  VSS), less 3.51 mV that sign-off read above this analysis on the same
  final layout (VDD, at a macro supply pin). Both allowances were measured
  by region and rail with ``make drop-gaps`` on the signoff_6 layout
  (release 1.1), where they had grown from 1.35 and 2.4 mV on the signoff_3
  layout. Most of the second is macro power, which sign-off adds to the
  macros' Liberty power (42.4 mW in all, against 22.5 mW of fixed figures
  here).

Each hot spot gets straps of its own net only: one more M5 and one more M7
strap between each of the net's straps and the next strap of the other net,
cut to the tile, with via stacks down to the rails and up to M8. The other
net and the signal tracks outside the tile lose nothing. The stage analyses
the drop again with the new straps. The clock tree builder then moves every
clock buffer that lands in a listed tile just past the tile's edge, before
legalization, and the stage checks that none is left inside. No clock buffer
moves after the clock ECO of the last step, and the drop is judged by
sign-off on the database after the last timing change. A hot spot that
sign-off found there would be cleared with straps and vias alone on the
routed database. Sign-off found none on the closure layout (runs record
signoff_4), so the flow has no such stage.
