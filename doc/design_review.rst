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

Release 1.1 reviews
-------------------

The job for release 1.1 (the miss unit's area and power at the frozen
outline, with the top-level testbench and reference model locked) had a
review of its own before it was filed, with findings J1 to J5. The changed
miss handling rules (plan, Miss handling and Release 1.1 target) then had
one review before their RTL, by a reviewer who had not written them, with
findings K1 to K7. The reviewer worked the cases through the rules by hand,
backed by a small model of the wait rules, an exhaustive run of the pin
counter and trial syntheses of each changed structure. The clock gates on
each slot's wait entries came later, as the second attempt at the cell
target. They change no rule and had a review of their own as built, on the
RTL and the signed-off layout, at the mode changes and the timing limits,
with findings L1 to L9 (below). L1 (the shift case value on ``scan_en``) is
fixed by moving the case value to the scan flip-flops' ``SE`` pins, and L5
and L6 are minor.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - The locked bench's hazards run counts exactly 1 + gap cycles of
       ``hit_ready`` low at each pin handover, although the interface
       leaves that timing free. Releasing both grids' pins together, or
       registering the pin-zero trigger, would fail it and any cycle
       comparison.
     - serious
     - The new design moves no cycle at the ports. The lockstep reference
       is release 1.0.1's RTL under its own module names.
     - ``make lockstep`` (all ten bench runs and random traffic in
       lockstep with f7c0feb); the locked bench's ``hazards`` run
   * - J2
     - The floorplan check failed below 54% less 2 points, so a smaller
       netlist at the frozen outline would fail CI and sign-off.
     - serious
     - 54% is judged at freeze. With the outline frozen the check judges
       the outline itself and the upper band, and reports the
       utilization (plan, Frozen outline).
     - ``make check-floorplan``; case ``frozen_outline`` of ``make
       check-floorplan-cases`` fails on a changed outline
   * - J3
     - Tests outside the locked bench do not count at a release, and a
       90% coverage floor was far below 1.0.1's figures.
     - serious
     - The locked bench alone binds. Mutants and coverage are measured
       with it at the first landing of the new RTL, coverage stays at 98%
       or more, and each survivor gets a test of the project's own or a
       proof (testbench notes, Release 1.1 mutants).
     - sign-off ``coverage`` and ``mutants`` at the first landing, both
       draws
   * - J4
     - A cell target set before the breakdown could not be traced to the
       structures that save it, and unit synthesis counts state moved to
       another unit as saved.
     - serious
     - The target is the sum of the savings that the breakdown names,
       judged on the flat synthesis, placed cells and cell area (plan,
       Miss unit by structure, Release 1.1 target).
     - ``make miss-breakdown`` before and after; the release 1.1 record
   * - J5
     - The protocol models held the tables being replaced, so the hazard
       of an entry freed at the head and reused while a slot still names
       it would never be modelled.
     - serious
     - The pipeline model holds the new tables, keeps the 1.0.1 wait
       vector and line entry as model-only state and compares them every
       step. Both models were rerun.
     - ``make model`` (protocol models note, Release 1.1), with two new
       switches that must fail
   * - K1
     - A core reset in mid-traffic would leave an open flag set on a
       freed entry. A later join on the same line would find two open
       entries, wait for the stale one and hang.
     - serious
     - The open flags are reset with the table. An assertion requires
       exactly one open entry for each pending tap, and another that every
       open entry is live.
     - random lockstep traffic with core resets in mid-traffic; bad copy
       without the reset rejected; assertions ``pending_lost`` and
       ``open_dead``
   * - K2
     - The plan's sum for the last new entry had no wrap at 24. With the
       tail at 22 and three new entries it named entry 24, which never
       completes.
     - serious
     - The sum is taken modulo 24 (plan, Slot state).
     - bad copy without the wrap rejected by the lockstep test; the
       assertion ``wait_dead`` (a set flag names an open entry of its
       grid)
   * - K3
     - If the entry search used the uncorrected pending class, a tap whose
       line completes in the allocate cycle would find its entry still
       open and the slot would wait for an entry that has completed.
     - minor
     - The search uses the taps still pending after the corrections,
       the set that built the 1.0.1 wait vector. An assertion forbids a
       load of an entry that completes in the same cycle.
     - directed lockstep cases on the join and completion cycles; bad
       copy rejected; assertion ``load_completing``
   * - K4
     - If only waiting grids were written at a mark, a slot first used by
       an all-hit lookup with a full queue would keep unknown or stale
       flags.
     - minor
     - Both flags and both entries are written at every mark.
     - bench and lockstep runs in four states (an unknown output fails
       the comparison); four-state reset check of ``make check-own``
   * - K5
     - The shared select saves about 500 cells in a trial synthesis, not
       1,500, so the target was about 1,000 too high.
     - minor
     - The plan keeps the estimate written before the RTL and records
       the measured savings structure by structure beside it.
     - ``make miss-breakdown`` on the new unit (plan, Release 1.1 target)
   * - K6
     - The pin wrap assertion compared the counter with binary values, and
       three proofs and a mutant script read the old state by name.
     - minor
     - The assertion compares the counter with the states for zero and
       for 128 pins. The proofs of 1.0.1's mutants that read the old
       state are retired with the commit on which they last passed.
     - ``pin_wrap`` in the bench runs; testbench notes, Release 1.1
       mutants
   * - K7
     - Nothing showed the cycle-for-cycle claim, and equivalence checking
       cannot compare re-encoded registers.
     - minor
     - A lockstep test of 1.0.1 and 1.1 on the same inputs, and the
       pipeline model on the new tables (J5).
     - ``make lockstep``; ``make model``

Clock gates as built
~~~~~~~~~~~~~~~~~~~~

The timer runs below read the final netlist of release 1.1 with sign-off's
parasitics at SS and FF. Sign-off's own reports list none of the gates
among their worst paths.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Case value 1 on the ``scan_en`` port reaches every gate's ``SE``
       pin. The open timer then keeps only the Liberty's conditional
       falling arc from ``CLK`` to ``GCLK`` and disables the default arc,
       so the 1,280 gated flip-flops are unconstrained in the shift mode.
       Sign-off and the layout tool clocked them.
     - serious
     - The case value goes on the scan flip-flops' ``SE`` pins, found by
       query, so the gates' arcs stay unresolved.
     - timer at FF in the shift mode: 1,280 unconstrained endpoints
       before, none after, with 14.7 ps of hold at the gated scan inputs;
       ``make views-check`` in signoff_7 (no unconstrained endpoint in
       either mode at SS or FF) and its case with the value back on
       ``scan_en``, which is rejected
   * - L2
     - Sign-off reads a copy of the SEQ library in which the ICG cells'
       conditional falling arc has no ``when``, so it and the open timer
       read different arcs wherever ``SE`` or ``ENA`` is constant.
     - none
     - Nothing is constant at the gates in the functional mode. The shift
       mode is L1.
     - timer at FF in the functional mode with both libraries: equal
       clock arrival and slack at every gate and gated flip-flop
   * - L3
     - The enable is checked against the gate's early clock: at SS the
       worst gate takes its clock 93 ps before the flip-flop that launches
       ``mark_waiting`` and needs 47.9 ps of setup.
     - none
     - Met with 35.6 ps at SS. Hold at ``ENA`` is 129.9 ps or more at FF.
     - timer at SS and FF; sign-off ``slack``
   * - L4
     - The gate and its buffer add about 50 ps at SS between the tree and
       a slot's entries, against the slot's ungated flags.
     - none
     - The tree builder balanced them to within 6.3 ps at SS. Hold is
       82.4 ps or more into the entries and 26.1 ps or more into the flags
       that compare them, at FF.
     - timer at SS and FF
   * - L5
     - The tree builder puts the settings' root buffer, BUFx24, on each of
       the 128 gated nets of 10 flip-flops (56 um2).
     - minor
     - A smaller root buffer, or none, for the gated nets at the next
       layout.
     - clock tree log (fan-out ``10:128``); final netlist
   * - L6
     - No sign-off mode times the ``scan_en`` edge, since both hold it by
       case value. Only the flow's functional mode times it (144.0 ps of
       setup and 139.0 ps of hold at the gates' ``SE`` pins at SS).
     - minor
     - L1's fix times the gates' ``SE`` pins in the shift mode. The scan
       flip-flops' ``SE`` pins keep the flow's check alone.
     - timer at SS and FF
   * - L7
     - At the shift-to-capture edge the latch could pass a stale enable, cut
       a pulse short or pass a glitch, with ``scan_en`` falling in either
       phase, with the gate open or closed.
     - none
     - Each rising edge takes the enable at the end of the low phase
       before it, and nothing else passes.
     - ``tests/units/clock_gate_tb.sv`` on the project's and the kit's
       model; ``tests/units/clock_gate_cases.sh`` rejects three bad models
   * - L8
     - A gated flip-flop left out of the chains or not shifted.
     - none
     - All 1,280 are stitched scan flip-flops. The shift check holds
       ``scan_en`` at 1 and never captures, which L7 covers for the gate.
     - ``make check-scan`` on the final netlist
   * - L9
     - A core reset in mid-traffic with a gate closed, or a slot marked in
       the cycle in which its flags would clear.
     - none
     - The entries have no reset and are read only while the slot waits.
       The mark writes entries and flags in one cycle, and wins over a
       clear; ``load_completing`` excludes a same-cycle completion.
     - bench ``reset_core`` on the RTL and from four start states on the
       final netlist (sign-off ``gatesim``)
