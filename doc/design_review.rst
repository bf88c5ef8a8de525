Design review
=============

The plan had two reviews against the requirements, the protocol models were
run on the miss handling rules, and the closure changes had a review of
their own. Each row gives the failing
case in short, its severity, the fix now in the specification (or the reason
for none) and the test or run that covers it. Bench runs are the
``+test=NAME`` runs of the top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Four hits pin the four ways of fine set 0 while they wait for the
       decoder. A fifth hit needs a fifth tile of set 0, finds no victim and
       is marked for retry. No request is outstanding, so no tile completes,
       the retry never runs and ``hit_ready`` stays low once the reorder
       buffer fills.
     - serious
     - A pin count that falls to zero also sets the retry request (plan,
       Miss handling).
     - ``hazards`` (the exact traffic); pipeline model
   * - R2
     - With 16 request entries and a fill latency of 40 cycles, the third
       all-miss hit can allocate only after the first hit's eighth tile
       completes: 37 to 38 cycles a hit against 32.
     - serious
     - 24 entries, three all-miss hits in flight.
     - ``allmiss``, figure ``miss_interval_cycles`` held to 32 by the limits
   * - R3
     - The allocate stage acts on a lookup one cycle old. Hit A takes way 3
       of set s as a victim while hit B, one stage behind, hits the old tile
       in way 3. In a second case a tile completes in the cycle in which
       hit C sees it pending, and C allocates a second copy.
     - serious
     - The allocate stage corrects the lookup: a hit on the previous
       victim becomes a miss, a miss on a tile just allocated becomes a
       join, a pending hit on a line completing now or in the previous
       cycle becomes a hit (plan, Allocate stage). This replaces the plan's
       exclusion of same-cycle hits from the victim choice, which would put
       the victim choice behind the one-cycle compare.
     - ``hazards`` (back-to-back hits in one set, completion in the cycle
       of a lookup); pipeline model; RTL assertion that no set holds one
       tag twice
   * - R4
     - If every hit were looked up a second time, a lone hit would take 34
       to 35 cycles against 36.
     - minor
     - A hit whose eight taps all hit at the first lookup keeps its ways
       and goes straight to the issue queue. Counted at 31 cycles.
     - ``latency``, figure ``hit_latency_cycles`` held to 36 by the limits
   * - R5
     - After a core reset alone, a hit is accepted in the first cycle,
       misses and requests base 0 with shift 0, before the host can
       reprogram.
     - serious
     - ``CTRL.enable``, cleared by the core reset, holds ``hit_ready`` low
       until the host sets it.
     - ``reset_core``: no hit accepted before enable, first hit after it
       exact
   * - R6
     - A core reset during a weight load clears the staging word, so
       slice 7 commits zeros, or a replayed slice 7 lands on a cleared
       staging word.
     - serious
     - The staging word, the commit address and the read-data register
       have no reset, and slice 7 is acknowledged only after the store
       write, so a replay rewrites the same word.
     - ``reset_core`` and ``reset_both``: the reset placed in each cycle of
       a weight-word load, with a read-back
   * - R7
     - Under a sustained all-hit stream no gap between two hits' decodes
       ever comes, so a commit that waits for one never runs; committing
       at a period boundary mixes words within one hit.
     - serious
     - A commit takes the next store cycle and holds the decoder for that
       cycle. A material is reloaded only while none of its hits is in
       flight, otherwise the mix is undefined (interface, Weight store).
     - ``regport``: one material reloaded under traffic of the others,
       their results checked exactly, nothing hangs
   * - R8
     - A handshake in the cycle in which a reset falls: the sender sees a
       transfer that the block then loses.
     - minor
     - The interface gives each reset's effect in clock edges, and which
       handshakes count (interface, Resets).
     - ``reset_core``, ``reset_reg``, ``reset_both`` with the reset in each
       phase of a transfer
   * - R9
     - The north half of the west arm cannot hold the banks, the record
       buffer and the front-end cells (about 130% with halos).
     - serious
     - The west arm is used at full height: miss unit on the north edge,
       bank block across the middle, front end and reorder buffer by their
       pins (plan, Floorplan).
     - first floorplan and placement, utilization by region
   * - R10
     - Pads centred at y = 75 um cross the notch edge at 80 um and drop, and
       the bank block runs at 3 to 4 W/mm2 with the macros' clock power.
     - serious, estimate
     - The bump lattice is anchored with the outline so that no pad
       crosses a notch edge. Each macro's clock is gated with its access.
       The banks are spread as in R9. The straps on M5 to M7 repeat every
       5.4 um (plan, Power).
     - drop by region and the IR analysis of the power virus: 1.87% VDD,
       1.39% VSS against 2.4% (runs/signoff_3.rst)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A material's base address changes after its tiles were cached.
       The tag holds no base, so the next hit on the old tile hits and
       decodes stale features with no error. A texture rewritten in place
       does the same.
     - serious
     - ``CTRL.invalidate`` clears every tag valid bit. It and every
       ``BASE`` write are carried out only while the block is idle, and
       refused with ``ERROR.refused`` otherwise. Software writes it after
       any base or texture change (interface, Configuration rules).
     - ``regport``: base change with a rewritten texture, invalidate, fresh
       results checked; refused writes while busy
   * - S2
     - Reads can hold fill beats in the fill buffer. The fourth beat of
       tile T is taken from the port and T is marked valid while its last
       quad still waits, so a hit that sees T complete reads a texel of the
       evicted tile.
     - serious
     - A tile completes when its fourth beat is written into the banks.
       Only then does the line turn valid, the entry free and the
       completion correction apply (plan, Requests and fills).
     - ``hazards``: a read stream holding beats in the buffer while hits
       look up the completing tile; pipeline model
   * - S3
     - Each supply had its own 50 um bump lattice, so the IR analysis was
       fed at about twice the bumps that a 50 um pitch allows.
     - serious
     - One 50 um lattice for both supplies, VDD and VSS alternating in a
       checkerboard; the IR analysis is fed only at those pads (plan,
       Power).
     - IR analysis of the power virus with the checkerboard pad list

Closure review
--------------

The plan change for timing closure and the power grid (a lighter base grid,
a hot-spot stage after placement, the allocate stage's compares registered
one stage earlier) had its own review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A base grid sized for the mean current, with M5 to M7 at 10.8 um,
       fails the drop bar in every region once the drop is scaled by
       region, so local straps alone cannot close it.
     - serious
     - The base grid is the lightest that passed in every region with
       margin (M5 and M6 at 5.4 um, M7 at 10.8 um), and hot spots get
       straps on top (plan, Power).
     - route_4: drop by region and net, and power tracks by layer over the
       array, before and after; signoff_4 ``ir``
   * - C2
     - Reading the set state one stage earlier gains nothing while the
       victim choice waits for the same cycle's lookup.
     - wrong for the design as built
     - None needed: the allocate stage already corrects a one-cycle-old
       lookup. What was moved a stage earlier is the set and tag compare
       between that lookup and the one before it (plan, Allocate stage).
     - route_4: path report at finish before and after the change
   * - C3
     - Spreading clock buffers away from hot spots and the clock ECO can
       undo each other, so a spot cleared before the ECO can come back.
     - serious
     - Stage order: hot spots at placement, clock buffers kept out of them
       when the tree is built, no clock buffer moved after the ECO, and the
       drop judged on the database after the last timing change.
     - route_4 stage log (clock buffers in spots); signoff_4 ``ir`` on the
       final database
   * - C4
     - Straps added in pairs spend tracks on a net that needs none.
     - minor
     - Straps of the spot's own net only, from a hot-spot list per net.
     - route_4 hot-spot list, one row per net and tile

Protocol models
---------------

The messages model and the pipeline model (Pattie-NDC protocol models note)
ran clean on the rules of the plan. Each rule that closes a finding was also
switched off once, and the models then found the fault, so the checks can
see it. The counterexamples became bench cases at the design's size.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Without the victim correction, a hit one stage behind an allocate
       uses a way that now holds another tile.
     - serious
     - Victim correction of the allocate stage (R3).
     - pipeline model; ``hazards`` case P1
   * - P2
     - Without the join correction, two back-to-back hits on one missing
       tile give two lines for one tile in a set.
     - serious
     - Join correction (R3).
     - pipeline model; ``hazards`` case P2
   * - P3
     - Without the completion correction, a hit joins an entry that frees
       in the same cycle and waits for it forever.
     - serious
     - Completion correction (R3, S2).
     - pipeline model; ``hazards`` case P3, the third hit swept over the
       cycles around the fourth beat
   * - P4
     - Without the retry on pin release, every way of a set is pinned, no
       fill is outstanding and a hit marked for retry waits forever.
     - serious
     - Retry on pin release (R1).
     - messages model; ``hazards`` case P4. The pipeline model reaches it
       only at four slots, where the run with the retry in place did not
       finish in 15 minutes and was left out.
