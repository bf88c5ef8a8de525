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
     - hit port register, lookup source select (ready, then retry, then
       new), taps, compare, allocate with its three corrections, tag array
       with valid, pending, entry, pins and LRU, request table, per-slot wait
       vectors, retry and ready flags, request port, fill source, four-beat
       fill buffer, one bank port shared by reads and fill writes (reads
       first), two-entry issue queue, two blend credits, decoder, reorder
       buffer and the record-buffer read port shared with retirement. One
       rule firing is one clock edge.
     - one grid, two sets of two ways, tiles 0 to 2 in set 0 and tile 3 in
       set 1, footprints {0}, {1}, {2} and {0, 3}, three slots, two entries

Two ways and three tiles in a set is the smallest size at which a victim
can be a line that another hit uses. Two entries let a hit of two tiles
take every entry at once. Three slots let two hits pin both ways while a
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

Results
-------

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
     - 13 s
     - no error
   * - ``pipeline``
     - as specified
     - 3,036,660
     - 109 s
     - no error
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

The specification's rules pass both models. The four other runs take one
rule out each and must find its counterexample, which shows that the checks
can see the faults of review findings R1 and R3. ``run.sh`` fails if a
clean run reports an error or runs out of time, or if a run without a rule
does not report the expected error.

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

Counterexamples
---------------

Each trace below is the shortest that rumur found. Tiles are the model's
tiles. The bench cases in ``tests/cases/protocol_cases.md`` give the same
traffic at the design's size.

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
