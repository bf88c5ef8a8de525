# LOCKSTEP
# The current RTL runs beside the RTL of release 1.0.1, read from git at its commit, and every output port of the
# two is compared at each edge of its clock. The simulator command SIM comes from the tools.
LOCKSTEP_DIR := build/lockstep
LOCKSTEP_RELEASE := f7c0feb

# The release counts a hit in flight until the edge after its result's transfer, so STATUS can read one high and
# an invalidate just after the last transfer is refused. The reference takes the current RTL's mend as a patch, and
# the release as shipped must differ from the current design on the bench test below in those two ways alone.
LOCKSTEP_REF_PATCH := tests/cases/lockstep/inflight_mend.patch
LOCKSTEP_RELEASE_TEST := inflight

# BROKEN COPIES
# Each must be rejected: bank-read credits starting at 1 instead of 2, the youngest pending entry picked by entry
# number without the wrap at the head, and the pending-entry search on the uncorrected lookup class.
LOCKSTEP_BREAK := s/credits <= 2'd2;/credits <= 2'd1;/ ;; \
  s/pending_lower = pending_found\[grid\] \& ~entry_upper;/pending_lower = '0;/ ;; \
  s/if (lk_uniq\[tap\] \&\& class_pending\[tap\] \&\& entry_open/if (lk_uniq[tap] \&\& lk_pending[tap] \&\& entry_open/

# The faults found by the design review and the pipeline model: open flags kept through a reset (K1), the last
# new entry without its wrap at 24 (K2), and the pending-entry search without the open flag.
LOCKSTEP_BREAK += ;; /if (reset) begin/{n;s/entry_open\[entry\] <= 1'b0;/entry_open[entry] <= entry_open[entry];/} ;; \
  s/alloc_sum\[grid\] >= 5'(ENTRIES) ? alloc_sum\[grid\] - 5'(ENTRIES) : alloc_sum\[grid\]/alloc_sum[grid]/ ;; \
  s/class_pending\[tap\] \&\& entry_open\[entry\] \&\& entry_grid/class_pending[tap] \&\& entry_grid/

# Survivors of the sign-off mutants check on the locked bench, first landing of the release 1.1 RTL (default draw,
# numbers as in its mutants.csv): 2 the completion compare of the previous cycle stuck at 0, 21 the completion of
# grid 0 inverted where it closes an entry, 25 bit 4 inverted in the test for no pending entry below the head,
# 97 the completion of grid 1 inverted where it clears a wait flag. Seed 2 draw: 29 bit 0 of the lookup's slot
# stuck at 0 where a slot's wait entries are loaded.
LOCKSTEP_BREAK += ;; coord_tag.sv:s/lk_done_set_eq\[tap\] <= look_set\[4\*tap +: 4\] == fill_complete_set\[4\*(tap\/4) +: 4\];/lk_done_set_eq[tap] <= 1'b0;/ ;; \
  /entry_open\[entry\] <= 1'b0;/{n;s/(fill_complete\[0\] \&\& fill_complete_entry/(!fill_complete[0] \&\& fill_complete_entry/} ;; \
  s/if (pending_lower == '0 \&\& pending_found/if ((pending_lower ^ 24'h000010) == '0 \&\& pending_found/ ;; \
  s/end else if (fill_complete\[grid\] \&\& fill_complete_entry\[5\*grid +: 5\] == wait_entry/end else if ((grid == 1 ? !fill_complete[grid] : fill_complete[grid]) \&\& fill_complete_entry[5*grid +: 5] == wait_entry/ ;; \
  s/wait_load\[slot\] = mark_waiting \&\& lk_slot == 7'(slot);/wait_load[slot] = mark_waiting \&\& {lk_slot[6:1], 1'b0} == 7'(slot);/

# The in-flight mend taken out of the current RTL, so STATUS and the idle check read the count alone.
LOCKSTEP_BREAK += ;; coord_tag.sv:s/assign stat_inflight = inflight - 8'(retire);/assign stat_inflight = inflight;/

# lockstep_run NAME,TESTS,SEEDS,CYCLES runs the bench tests (all: every test that design.json lists), the release
# as shipped on its bench test, one random run of CYCLES core cycles a seed and the directed traffic, then the
# broken copies.
lockstep_run = SIM="$(SIM)" LOCKSTEP_RELEASE=$(LOCKSTEP_RELEASE) LOCKSTEP_REF_PATCH=$(LOCKSTEP_REF_PATCH) \
  LOCKSTEP_RELEASE_TEST=$(LOCKSTEP_RELEASE_TEST) LOCKSTEP_TESTS="$(2)" LOCKSTEP_SEEDS="$(3)" \
  LOCKSTEP_CYCLES=$(4) LOCKSTEP_BREAK="$(LOCKSTEP_BREAK)" tests/lockstep/run.sh $(LOCKSTEP_DIR)/$(1)

.PHONY: lockstep lockstep-ci

lockstep:
	@$(call lockstep_run,full,all,1 2 3 4,250000)

lockstep-ci:
	@$(call lockstep_run,ci,allmiss reset_both hazards inflight,1,60000)
