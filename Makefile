TOP := pattie_ndc
DESIGN ?= design.json
BUILD := build/flow
THREADS ?= 8
CPUS ?= 7-14
SIGNOFF_CONFIG ?= signoff/$(TOP).toml

comma := ,
space := $(subst ,, )
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
NETLIST = $(BUILD)/synth/$(TOP).v
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/common.sdc
FLOW_COMMON := flow/settings.tcl flow/setup.tcl

include tools/tools.mk

# STAGES
# A stage runs again only when the content of one of its inputs changes; file dates do not count. The arguments
# are the stage's folder, its inputs, its command and the log messages that fail it.
define stage
	@mkdir -p $(BUILD)/$(1)
	@sum=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ -f $(BUILD)/$(1)/inputs.sha256 ] && [ "$$(cat $(BUILD)/$(1)/inputs.sha256)" = "$$sum" ]; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  rm -f $(BUILD)/$(1)/inputs.sha256; echo "$(1): running"; \
	  { $(3); } > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -30 $(BUILD)/$(1)/$(1).log; echo "$(1): FAIL"; exit 1; }; \
	  if grep -E '$(4)' $(BUILD)/$(1)/$(1).log; then echo "$(1): FAIL on the messages above"; exit 1; fi; \
	  echo $$sum > $(BUILD)/$(1)/inputs.sha256; \
	fi
	@grep -E '^(FLOORPLAN|SCAN|TIMING|CHECK)' $(BUILD)/$(1)/$(1).log || true
endef

.PHONY: synth floorplan place reports check-floorplan check-floorplan-cases eq early ci-flow ci clean-flow

synth:
	$(call stage,synth,$(DESIGN) $(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk,$(synth_command),$(SYNTH_LOG_ERRORS))

floorplan: synth
	$(call stage,floorplan,$(NETLIST) $(CONSTRAINTS) $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
	  flow/pdn.tcl flow/bumps.tcl flow/scan_swap.tcl tools/tools.mk,$(call pnr_command,flow/floorplan.tcl),$(PNR_LOG_ERRORS))

place: floorplan
	$(call stage,place,$(BUILD)/floorplan/floorplan.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/place.tcl \
	  flow/scan_stitch.tcl tools/tools.mk,$(call pnr_command,flow/place.tcl),$(PNR_LOG_ERRORS))

# Placed timing in both modes. A report fails on any unconstrained endpoint or input that check_setup finds.
reports: place
	$(call stage,reports,$(BUILD)/place/placed.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/report.tcl tools/tools.mk,\
	  MODE=func $(call pnr_command,flow/report.tcl) && MODE=shift $(call pnr_command,flow/report.tcl),$(PNR_LOG_ERRORS))
	@for mode in func shift; do \
	  if [ -s $(BUILD)/reports/$$mode.check_setup.rpt ]; then cat $(BUILD)/reports/$$mode.check_setup.rpt; \
	    echo "reports: FAIL, $$mode constraints leave the items above open"; exit 1; fi; done

check-floorplan: place
	$(call pnr_command,scripts/check_floorplan.tcl)

# Each case feeds the check one wrong setting, and the check must reject the item that the case is named after.
check-floorplan-cases: place
	@for case in tests/cases/check_floorplan/*.tcl; do \
	  item=$$(basename $$case .tcl); log=$(BUILD)/check_floorplan_$$item.log; \
	  CHECK_OVERRIDE=$$case $(call pnr_command,scripts/check_floorplan.tcl) > $$log 2>&1; \
	  if grep -q "^CHECK FAIL $$item:" $$log; then echo "check-floorplan-cases: $$case rejected: $$(grep -m1 "^CHECK FAIL $$item:" $$log)"; \
	  else echo "check-floorplan-cases: FAIL, $$case was not rejected on $$item"; exit 1; fi; done

eq: place
	$(eq_recipe)

early: place
	@test -f $(SIGNOFF_CONFIG) || { echo "early: FAIL, $(SIGNOFF_CONFIG) is missing"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/placed.def --out $(BUILD)/early -j $(THREADS)

ci-flow: synth floorplan place reports check-floorplan check-floorplan-cases eq early

# Landing checks: the sign-off checks of the sources and testbench, then the flow through global placement.
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS)
	$(MAKE) ci-flow

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/reports $(BUILD)/eq $(BUILD)/early
