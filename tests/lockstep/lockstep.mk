# LOCKSTEP
# The current RTL runs beside the RTL of release 1.0.1, read from git at its commit, and every output port of the
# two is compared at each edge of its clock. The simulator command SIM comes from the tools.
LOCKSTEP_DIR := build/lockstep
LOCKSTEP_RELEASE := f7c0feb

# BROKEN COPIES
# Each must be rejected: bank-read credits starting at 1 instead of 2, the youngest pending entry picked by entry
# number without the wrap at the head, and the pending-entry search on the uncorrected lookup class.
LOCKSTEP_BREAK := s/credits <= 2'd2;/credits <= 2'd1;/ ;; \
  s/pending_lower = pending_found\[grid\] \& ~entry_upper;/pending_lower = '0;/ ;; \
  s/if (lk_uniq\[tap\] \&\& class_pending\[tap\] \&\& entry_open/if (lk_uniq[tap] \&\& lk_pending[tap] \&\& entry_open/

# lockstep_run NAME,TESTS,SEEDS,CYCLES runs the bench tests (all: every test that design.json lists), one random
# run of CYCLES core cycles a seed and the directed traffic, then the broken copies.
lockstep_run = SIM="$(SIM)" LOCKSTEP_RELEASE=$(LOCKSTEP_RELEASE) LOCKSTEP_TESTS="$(2)" LOCKSTEP_SEEDS="$(3)" \
  LOCKSTEP_CYCLES=$(4) LOCKSTEP_BREAK="$(LOCKSTEP_BREAK)" tests/lockstep/run.sh $(LOCKSTEP_DIR)/$(1)

.PHONY: lockstep lockstep-ci

lockstep:
	@$(call lockstep_run,full,all,1 2 3 4,250000)

lockstep-ci:
	@$(call lockstep_run,ci,allmiss reset_both hazards,1,60000)
