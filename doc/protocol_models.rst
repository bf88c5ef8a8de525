Pattie-NDC protocol models
==========================

The miss unit parks hits that miss, sends tile requests in allocation order,
writes fill beats into the banks and replays the parked hits. Two Murphi
models check these rules as the plan's Miss handling section gives them:
one of the messages between the miss unit, the request table and the fill
source, and one of the lookup, allocate, fetch, issue and retire pipeline
cycle by cycle. ``make model`` runs both
through ``model/murphi/run.sh`` (rumur, its C compiled with ``-O2 -mcx16``,
two threads, five minutes at most a run). It is not part of CI.

The models were written from the specification at the same time as the miss
unit's RTL, not before it. They found no fault in the rules that the RTL
follows, and the rules that their writer had to settle went into the plan
(Rules settled by the protocol models) and were checked against the RTL.

Release 1.1 changes the tables of the miss unit (plan, Line state, Slot state
and Requests and fills). The pipeline model now holds the new tables, and both
models were run again before the RTL of the release.

Models
------

.. list-table::
   :header-rows: 1

   * - model
     - contains
     - size
   * - ``messages.m``
     - line state (tag, valid, pending, entry, pins, LRU), request table in
       allocation order, request channel, fill source answering four beats a
       request in order, fill channel (port register and four-beat buffer),
       bank write with completion at the fourth beat, wake messages to
       waiting hits, pin release messages from the bank read, retry request,
       in-order retirement. Every message is delivered after any delay, and
       lookup and allocate are one step.
     - one set of two ways, three tiles, three hits in flight, two entries
   * - ``pipeline.m``
     - hit port register, one oldest-first select for ready and retried
       hits (ready first), taps, compare, allocate with its three
       corrections and the entry search, tag array with valid, pending, pins
       and LRU, request table with open and done flags and freeing at the
       head, the youngest entry and its flag for each slot, retry and ready
       flags, request port, fill source, four-beat
       fill buffer, one bank port shared by reads and fill writes (reads
       first), two-entry issue queue, two blend credits, decoder, reorder
       buffer and the record-buffer read port shared with retirement. One
       rule firing is one clock edge.
     - one grid, two sets of two ways, tiles 0 to 2 in set 0 and tile 3 in
       set 1, footprints {0}, {1}, {2} and {0, 3}, three slots, two entries

Release 1.1 tables
~~~~~~~~~~~~~~~~~~

The pipeline model holds the release 1.1 tables as the RTL will:

- A line keeps no entry number. The allocate stage finds the entry of a
  pending tap by comparing its set and way with the open entries of the
  request table as they stand at the start of the cycle. A tap that the
  join correction turns into a pending hit finds the entry the same way,
  because the previous allocate has already written it and set it open.
- A table entry has an open flag (allocated, tile not complete) and a done
  flag (complete, not yet freed). A completion clears open and sets done,
  and the head is freed when it is done. With one grid the completing entry
  is always the head, so it is freed in the cycle of its completion, as in
  release 1.0.1, and the free-entry count is unchanged.
- A slot keeps one entry and a flag. When it is marked waiting, the entry is
  its last new entry if it allocates, else the youngest, counted from the
  head, of the entries its pending taps found. The flag clears at the
  completion that names the entry, and the slot is marked ready when its
  flag is clear. The entry number stays in the slot after the flag clears,
  as in the RTL.
- Ready hits and retries share one select. The model picks the oldest ready
  hit if there is one and the oldest retry otherwise, which gives the same
  choice as the two selects of release 1.0.1.
- The pin count is kept as a number. The linear-feedback counter of the RTL
  is a different encoding of the same count, it moves by one a step and is
  only compared with zero and one, so the protocol sees no difference.

The model also keeps two tables that the RTL drops, for comparison only:
the wait vector of release 1.0.1 in each slot and the entry of each pending
line. They are written by the release 1.0.1 rules and never steer the model.

The model has one grid, as before. Its two sets stand for tiles that a hit
uses together, so a slot still waits for two entries at once. A second grid would add completions out of table
order, done entries held behind an open head, two completions in a cycle and
a flag for each grid. We did not add it, because the model with one grid
already takes about three minutes of the five.

Two ways and three tiles in a set is the smallest size at which a victim
can be a line that another hit uses. Two entries let a hit of two tiles
take every entry at once, and the table wraps after every second
allocation. Three slots let two hits pin both ways while a
third one looks up.

Both models leave out the coarse grid, the second tap of a tile, texel data,
the decoder's arithmetic, reset, ``invalidate`` and the register port. A hit
uses at most one tile a set, as every grid footprint does. In the pipeline
model ``req_ready`` is always high and the beats of a tile come back to
back, while the gap before each tile's first beat is free. This gives every
completion time that the fill port allows. Retirement is never held by
``res_ready``, since the decoder step already delays it freely.

Checks
------

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - ownership
     - no tile is held by two ways of a set (invariant). A victim has no pin
       and no hit that holds its way (assertion at eviction). The pin count
       of every line equals the hits that hold it (invariant). A hit pins
       only a way that holds its own tile (assertion at allocate and read).
   * - data
     - a bank read finds the line valid with its four quads written. A valid
       line always has four quads.
   * - order
     - every beat written belongs to the oldest request sent and not yet
       filled, in quad order. Results retire from the head of the reorder
       buffer only.
   * - deadlock
     - from every reachable state, the block empties once the hit port is
       closed (rumur liveness). After the port closes, the pipeline model's
       fill source and decoder run as fast as they can, so the drain is one
       path. A state from which no rule changes anything is a deadlock.
   * - messages
     - a beat with no request outstanding, a wake to a hit that is not
       waiting, a second wake, a pin release of an unpinned line and a join
       on a line that is not pending are errors.
   * - wait (pipeline)
     - every slot in use has its flag set exactly while its release 1.0.1
       wait vector is not empty (invariant, so in every state). The ready
       rule of release 1.1 therefore marks a hit ready in the same cycle as
       the released rule. While the flag is set, the entry is open and names
       a line that the hit has pinned (invariant).
   * - entries (pipeline)
     - the entry found for a pending tap is the entry allocated for that
       line (assertion at allocate). An entry is open exactly from the head
       to the tail, no entry stays done past its cycle, a pending line has
       its entry open, and no two open entries name one line (invariants).
   * - reuse (pipeline)
     - a state in which a slot holds, with its flag clear, the number of an
       entry that has been freed and allocated again must be reachable
       (rumur cover). Without it the checks above would not see a stale
       number.

Results
-------

The table gives ``make model`` on the model files of commit 087b8cb (release
1.1 tables in the pipeline model, the message model unchanged), two threads
a model checker on three cores. The release 1.0.1 pipeline model had given
3,036,660 states in 109 s. The new model has 44% more states. They come from
the entry number that a slot keeps after its flag clears, which the release
1.0.1 tables do not hold.

.. list-table::
   :header-rows: 1

   * - run
     - rules
     - states
     - time
     - result
   * - ``messages``
     - as specified
     - 443,918
     - 12 s
     - no error
   * - ``pipeline``
     - as specified, release 1.1 tables
     - 4,374,430
     - 170 s
     - no error, reuse cover reached in 323,716 states
   * - ``messages_no_pin_retry``
     - no retry on a pin count falling to zero
     - 
     - 1 s
     - deadlock (R1)
   * - ``pipeline_no_victim_correction``
     - a hit on the last victim stays a hit
     - 
     - 0 s
     - a hit uses a way holding another tile (R3)
   * - ``pipeline_no_join_correction``
     - a miss on the tile allocated last cycle stays a miss
     - 
     - 0 s
     - two lines for one tile in a set (R3)
   * - ``pipeline_no_complete_correction``
     - a pending hit on a line completing stays pending
     - 
     - 0 s
     - a join on a line that is not pending (R3)
   * - ``pipeline_no_open_match``
     - the entry search ignores the open flag, so a freed entry keeps its
       set and way
     - 
     - 3 s
     - a pending tap finds another entry than its line's
   * - ``pipeline_no_youngest_by_age``
     - the youngest entry is the largest entry number
     - 
     - 2 s
     - a slot waits exactly while its released wait vector is not empty

The specification's rules pass both models. The six other runs take one
rule out each and must find its counterexample, which shows that the checks
can see the faults of review findings R1 and R3 and the two hazards of the
new tables. ``run.sh`` fails if a clean run reports an error, leaves a cover
unreached or runs out of time, or if a run without a rule does not report
the expected error. We saw the cover check fail once, on a copy of the
pipeline model whose cover also asked for more open entries than the table
holds::

  FAIL pipeline_cover_unreachable:  cover "wrap: a slot holds the number of an entry freed and allocated again" not hit

The times vary by a factor of up to three from run to run on this machine
(the same state space once took 61 s), so the margin to the five-minute
limit is smaller than the table suggests.

Unchecked
~~~~~~~~~

- R1 cannot occur in the pipeline model at three slots. It needs two hits
  that pin both ways and wait for a blend credit, a third hit that holds the
  credit and a fourth that looks up. The pipeline model with four slots, one
  credit and a one-entry issue queue finds the R1 deadlock without the
  pin-release retry (5.0 million states, 51 s), but with the rule in place it
  passed 75 million states in 15 minutes without finishing, so it is not run.
  R1 is covered by the message model, where a bank read may come at any time.
- The liveness check of the pipeline model assumes an eager fill source and
  decoder after the hit port closes. A fill source that never answers is not
  a fault of the block.
- The second grid is not modelled. Completions out of table order across the
  grids, a done entry that waits behind an open head, two completions in one
  cycle, a slot with two flags and the youngest entry of the second grid
  (the tail plus the new entries up to that grid, less one) are unchecked.
  They need a bench case with misses in both grids whose fills finish in the
  opposite order to their requests, and a hit that joins entries of both.
- The linear-feedback pin counter is not modelled. Its up and down steps,
  its all-zero state for no pin and its range of 128 pins need their own
  check on the RTL.
- The message model is unchanged. A hit there uses one tile, so it waits for
  one entry and its wait vector already is one entry and a flag. Its entries
  are taken in any order, not from a ring, so the wrap of entry numbers is
  checked only in the pipeline model.
- Four slots are still not run, for the reason in the first point, so a
  reused entry is seen with at most three hits in flight.

Decisions
---------

The specification leaves these points open. The models fix them as below,
and the RTL must do the same or the models must change.

- The retry request is cleared in the cycle in which the lookup takes a
  retry, and in any cycle in which it is set while no hit is marked for
  retry. A completion or a pin count falling to zero in the same cycle sets
  it again, so the set wins over the clear. A clear that won would lose the
  trigger for a hit that the allocate stage marks in that same cycle.
- Free entries are counted from the table at the start of the cycle. An
  entry freed by a completion is not allocated until the next cycle.
- The lookup source priority is strict. A cycle in which a result retires
  uses the record-buffer read port, so a ready or retry hit waits, and the
  hit in the port register waits behind it.
- The hit port register can take a new hit in the cycle in which the lookup
  takes the old one, so new hits can reach the compare stage on back-to-back
  cycles. With a port that can only refill every other cycle, the join
  correction is never needed and the model cannot show its case.
- A retried hit whose taps all hit goes to the issue queue, or is marked
  ready if the queue is full, as at a first lookup. A ready hit that finds
  the queue full at its second lookup is marked ready again.
- The victim is the least recently used way among those neither pinned nor
  pending. Every allocate that succeeds makes the ways it uses most recent.
- A pin is taken once a hit for each line, and a line whose last pin is
  released in the cycle in which another hit pins it never reaches zero, so
  it sets no retry request.
- The entry search compares against the table as it stands at the start of
  the cycle. A pending tap on a line that completes in that cycle finds the
  completing entry, and the completion correction turns it into a hit.
- Among several open entries the search would take the lowest number, but
  at most one open entry can name a line, so the order never matters.
- A slot keeps the entry number after its flag clears and reads it only
  while the flag is set. A slot that never waits keeps no number.

Counterexamples
---------------

Each trace below is the shortest that rumur found. Tiles are the model's
tiles. The bench cases in ``tests/cases/protocol_cases.md`` give the same
traffic at the design's size for the first four traces. The last two come
from the release 1.1 tables and have no bench case yet. Their traces are
given cycle by cycle, where cycle n is the n-th clock edge after reset,
``req_ready`` is high, and a tile that the fill source starts in cycle n
has its beats taken in cycles n+1 to n+4 and written from cycle n+2 on,
one a cycle in which no bank read is made.

Victim taken under a hit (no victim correction)
  Hit A on tile 0 fills way 0 of set 0, is read and retires. Hit B on
  tile 1 and hit C on tile 0 are accepted on consecutive cycles. In cycle 28
  B's allocate evicts tile 0 from way 0 (the LRU way, unpinned) while C's
  compare hits tile 0 in way 0. In cycle 29 C pins way 0, which now holds
  tile 1 pending, and would read tile 1's texels.

Two lines for one tile (no join correction)
  Two hits on tile 0 are accepted on consecutive cycles with the cache
  empty. In cycle 5 the first allocates way 0 and entry 0 while the second
  compares and misses. In cycle 6 the second allocates way 1 and entry 1 for
  the same tile.

Join on a finished entry (no completion correction)
  Hits on tiles 0 and 1 take entries 0 and 1. A third hit on tile 0 is
  accepted in cycle 9, so its compare in cycle 11 sees tile 0 pending. In
  the same cycle the fourth beat of tile 0 is written, the line turns valid
  and entry 0 frees. In cycle 12 the hit joins entry 0, which no fill will
  complete again.

Retry that never runs (no pin-release retry)
  Tiles 0 and 1 are filled. Hits on them pin both ways of the set, and a hit
  on tile 2 finds no victim and is marked for retry. The two reads release
  the pins, no fill is outstanding, so no completion comes, and the hit on
  tile 2 waits for good once the traffic stops.

Youngest entry taken by number (no age from the head)
  Inputs: a hit A on tile 1 in cycle 1, a hit B on tiles 0 and 3 in cycle
  10 and a hit C on tiles 0 and 3 in cycle 16. The fill source starts a
  tile in cycles 7 and 16. The decoder takes no hit.

  .. list-table::
     :header-rows: 1

     * - cycle
       - event
     * - 5
       - A allocates way 0 of set 0 with entry 0 and waits for entry 0.
     * - 12
       - The fourth beat of tile 1 is written. Entry 0 completes and is
         freed, and the head moves to entry 1. A is marked ready.
     * - 14
       - B allocates way 1 of set 0 with entry 1 for tile 0, and way 0 of
         set 1 with entry 0 for tile 3, since the table has wrapped. B waits
         for entry 0, its last new entry.
     * - 15, 16
       - The requests of entry 1 (tile 0) and entry 0 (tile 3) are sent.
         The fill source starts tile 0 in cycle 16.
     * - 20
       - C allocates. Tile 0 is pending in entry 1 and tile 3 in entry 0.
         With the head at entry 1, entry 0 is the younger, but the larger
         number is entry 1, so C holds entry 1.
     * - 21
       - The fourth beat of tile 0 is written and entry 1 completes. C's
         flag clears and C is marked ready while tile 3 has no beat
         written. Its release 1.0.1 wait vector still holds entry 0.

  The correct design keeps C waiting until tile 3 completes. A bench case
  needs the table to wrap so that a hit joins two tiles whose entry numbers
  are in the opposite order to their age, with the younger tile's fill held
  back.

Freed entry found by the search (no open flag)
  Inputs: hits on tile 0 in cycle 1 (A), tiles 0 and 3 in cycle 6 (B),
  tile 1 in cycle 11 (C), tile 0 in cycle 27, tile 2 in cycle 29 (D) and
  tile 2 in cycle 30 (E). The fill source starts a tile in cycles 7, 12 and
  17. The decoder takes a hit in cycles 25, 27 and 28.

  .. list-table::
     :header-rows: 1

     * - cycle
       - event
     * - 5
       - A allocates way 0 of set 0 with entry 0.
     * - 10
       - B joins entry 0 for tile 0 and allocates way 0 of set 1 with
         entry 1 for tile 3. B waits for entry 1.
     * - 12
       - Tile 0 completes and entry 0 is freed. The head moves to entry 1.
     * - 15
       - C allocates way 1 of set 0 with entry 0, which is reused.
     * - 18
       - Tile 3 completes and entry 1 is freed. It still holds set 1, way 0.
     * - 22
       - Tile 1 completes and entry 0 is freed. It still holds set 0, way 1.
     * - 17 to 29
       - A, B and C are read in cycles 17, 23 and 27 and retire in cycles
         26, 28 and 29. The hit of cycle 27 hits tile 0.
     * - 33
       - D allocates way 1 of set 0 (least recently used, unpinned) with
         entry 1. E compares in the same cycle, before D's allocate, and
         misses tile 2.
     * - 34
       - The join correction turns E's miss into a pending hit on way 1 of
         set 0. The search matches freed entry 0, which still names that
         way, ahead of entry 1.

  E would wait for entry 0, which no fill completes until it is allocated
  again, and then not for tile 2. A bench case needs a way that is refilled
  with a new tile while the entry of its previous fill is free and has a
  lower number than the new one, and a hit that joins the new fill.
