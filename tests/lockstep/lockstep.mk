# LOCKSTEP
# The current RTL runs beside the RTL of release 1.0.1, read from git at its commit, and every output port of the
# two is compared at each edge of its clock. The simulator command SIM comes from the tools.
LOCKSTEP_DIR := build/lockstep
LOCKSTEP_RELEASE := f7c0feb

# The broken copy starts the miss unit's bank-read credits at 1 instead of 2, and the comparison must stop on it.
LOCKSTEP_BREAK := s/credits <= 2'd2;/credits <= 2'd1;/

# lockstep_run NAME,TESTS,SEEDS,CYCLES runs the bench tests (all: every test that design.json lists) and one random
# run of CYCLES core cycles a seed, then the broken copy.
lockstep_run = SIM="$(SIM)" LOCKSTEP_RELEASE=$(LOCKSTEP_RELEASE) LOCKSTEP_TESTS="$(2)" LOCKSTEP_SEEDS="$(3)" \
  LOCKSTEP_CYCLES=$(4) LOCKSTEP_BREAK="$(LOCKSTEP_BREAK)" tests/lockstep/run.sh $(LOCKSTEP_DIR)/$(1)

.PHONY: lockstep lockstep-ci

lockstep:
	@$(call lockstep_run,full,all,1 2 3 4,250000)

lockstep-ci:
	@$(call lockstep_run,ci,allmiss reset_both hazards,1,60000)
