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
include scripts/checks.mk
include scripts/hotspots.mk
include tests/lockstep/lockstep.mk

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

.PHONY: synth floorplan place reports check-floorplan check-floorplan-cases eq early ci-flow ci clean-flow model \
  hotspots cts groute route finish final gds merge-gds-cases picture views lef liberty netlist spef sdc signoff drc-windows

synth:
	$(call stage,synth,$(DESIGN) $(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk,$(synth_command),$(SYNTH_LOG_ERRORS))

# UNIT SIZES
# Every unit of the top synthesized alone with the same settings, beside the figures of the flat run, which is
# read and never rerun here.
.PHONY: unit-sizes
unit-sizes:
	SYNTH="$(SYNTH)" THREADS=$(THREADS) tools/unit_sizes.sh $(BUILD)/unit_sizes $(TOP) $(BUILD)/synth/results.rpt $(RTL_FILES)

# The miss unit's cells by structure, from the netlist of its unit synthesis (plan, Cells by unit).
.PHONY: miss-breakdown miss-breakdown-cases
miss-breakdown:
	python3 scripts/miss_breakdown.py $(BUILD)/unit_sizes/miss_unit/miss_unit.v

# A netlist with a register that no structure claims must be rejected.
miss-breakdown-cases:
	@if python3 scripts/miss_breakdown.py tests/cases/miss_breakdown/unclaimed_register.v > $(BUILD)/miss_breakdown_case.log 2>&1; \
	  then echo "miss-breakdown-cases: FAIL, the unclaimed register was not rejected"; exit 1; \
	  else echo "miss-breakdown-cases: rejected: $$(tail -1 $(BUILD)/miss_breakdown_case.log)"; fi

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

ci-flow: synth floorplan place reports check-floorplan check-floorplan-cases eq early merge-gds-cases miss-breakdown-cases

# Landing checks: the sign-off checks of the sources and testbench with coverage and mutants, the lockstep test,
# the unit benches, then the flow through global placement.
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS)
	$(MAKE) lockstep-ci
	$(MAKE) units
	$(MAKE) ci-flow

# UNIT TESTBENCHES
# Every unit bench, then the clock gate bench on each bad cell model, which it must reject.
.PHONY: units
units:
	UNIT_BUILD=build/units UNIT_THREADS=$(THREADS) taskset -c $(CPUS) bash tests/units/run.sh
	UNIT_BUILD=build/units UNIT_THREADS=$(THREADS) taskset -c $(CPUS) bash tests/units/clock_gate_cases.sh

# CLOCK TREE, ROUTING AND FINISH
LAYOUT_COMMON := $(FLOW_COMMON) flow/corners.tcl tools/tools.mk tools/layout_hooks.tcl

# HOT SPOTS
# The virus drop of the placed design gives the hot-spot list (plan, Power). Straps and vias of each spot's own
# net go over it, the drop is analysed again with them, and the tree keeps its buffers out of the listed tiles.
HOTSPOT_LIST := $(BUILD)/hotspots/hot_spots.csv
HOTSPOT_INPUTS = $(BUILD)/place/placed.v flow/virus_drop.tcl flow/hotspots.tcl scripts/hot_spots.py scripts/ir_map.py scripts/hotspots.mk \
  scripts/power_tracks.tcl scripts/cell_models.tcl $(BENCH_FILES) $(wildcard tb/macros/*.sv)
hotspot_make = $(MAKE) --no-print-directory -f Makefile

hotspots: place
	$(call stage,hotspots,$(BUILD)/place/placed.odb $(HOTSPOT_INPUTS) $(FLOW_COMMON) tools/tools.mk,\
	  $(hotspot_make) virus VIRUS_NETLIST=$(BUILD)/place/placed.v && \
	  $(hotspot_make) hotspots-analysis STAGE_DB=$(BUILD)/place/placed.odb HOTSPOTS_DIR=$(BUILD)/hotspots/before && \
	  $(hotspot_make) power-tracks STAGE_DB=$(BUILD)/place/placed.odb HOTSPOTS_DIR=$(BUILD)/hotspots/before && \
	  cp $(BUILD)/hotspots/before/hot_spots.csv $(HOTSPOT_LIST) && \
	  HOT_SPOTS=$(HOTSPOT_LIST) $(call pnr_command,flow/hotspots.tcl) && \
	  $(hotspot_make) hotspots-analysis STAGE_DB=$(BUILD)/hotspots/hotspots.odb HOTSPOTS_DIR=$(BUILD)/hotspots/after && \
	  $(hotspot_make) power-tracks STAGE_DB=$(BUILD)/hotspots/hotspots.odb HOTSPOTS_DIR=$(BUILD)/hotspots/after,\
	  $(PNR_LOG_ERRORS))
	@grep -hE '^(HOTSPOT|DROP|TRACKS)' $(BUILD)/hotspots/hotspots.log $(BUILD)/hotspots/*/virus_drop.log \
	  $(BUILD)/hotspots/*/power_tracks.log 2>/dev/null || true

cts: hotspots
	$(call stage,cts,$(BUILD)/hotspots/hotspots.odb $(HOTSPOT_LIST) $(CONSTRAINTS) $(LAYOUT_COMMON) flow/cts.tcl,\
	  HOT_SPOTS=$(HOTSPOT_LIST) $(call pnr_command,flow/cts.tcl),$(PNR_LOG_ERRORS))

groute: cts
	$(call stage,groute,$(BUILD)/cts/cts.odb $(CONSTRAINTS) $(LAYOUT_COMMON) flow/groute.tcl,\
	  $(call pnr_command,flow/groute.tcl),$(PNR_LOG_ERRORS))

route: groute
	$(call stage,route,$(BUILD)/groute/groute.odb $(CONSTRAINTS) $(LAYOUT_COMMON) flow/route.tcl,$(call pnr_command,flow/route.tcl),$(PNR_LOG_ERRORS))

finish: route
	$(call stage,finish,$(BUILD)/route/routed.odb $(CONSTRAINTS) $(LAYOUT_COMMON) flow/finish.tcl,$(call pnr_command,flow/finish.tcl),$(PNR_LOG_ERRORS))

# The last setup misses are closed on the finished layout: failing ends capture through an added clock buffer, and
# the registers that launch into near misses move up the clock tree.
final: finish
	$(call stage,final,$(BUILD)/finish/finish.odb $(CONSTRAINTS) $(LAYOUT_COMMON) flow/eco.tcl,$(call pnr_command,flow/eco.tcl),$(PNR_LOG_ERRORS))

# The GDS merge and the picture run in KLayout and OpenROAD.
gds: final
	$(call stage,gds,$(BUILD)/final/$(TOP).def flow/merge_gds.py,\
	  $(PYTHON_EXE) flow/merge_gds.py $(BUILD)/final/$(TOP).def $(BUILD)/final/$(TOP).gds --lef $(LAYOUT_LEFS) \
	  --cells $(CELL_GDS),Traceback|^merge:)

# The merge on a small placement. The full cell list must pass, and a missing cell layout or a drawn macro must be
# rejected with its own message.
MERGE_CASES = $(BUILD)/merge_gds_cases
merge_case = $(PYTHON_EXE) flow/merge_gds.py tests/cases/merge_gds/small.def $(MERGE_CASES)/$(1).gds --lef $(LAYOUT_LEFS) \
  --cells $(2) > $(MERGE_CASES)/$(1).log 2>&1

merge-gds-cases:
	@mkdir -p $(MERGE_CASES)
	@$(call merge_case,full,$(CELL_GDS)) || { cat $(MERGE_CASES)/full.log; echo "merge-gds-cases: FAIL, full cell list rejected"; exit 1; }
	@$(PYTHON_EXE) tests/cases/merge_gds/drawn_macro.py $(MERGE_CASES)/drawn_macro_cells.gds
	@for case in "missing_cells:$(firstword $(CELL_GDS)):cells without a layout: INVx1_ASAP7_75t_SL" \
	  "drawn_macro:$(CELL_GDS) $(MERGE_CASES)/drawn_macro_cells.gds:macro cells that are not empty: fakeram_256x64"; do \
	  name=$${case%%:*}; rest=$${case#*:}; cells=$${rest%%:*}; message=$${rest#*:}; \
	  if $(call merge_case,$$name,$$cells); then echo "merge-gds-cases: FAIL, $$name was accepted"; exit 1; fi; \
	  if grep -qF "merge: $$message" $(MERGE_CASES)/$$name.log; then echo "merge-gds-cases: $$name rejected: $$message"; \
	  else cat $(MERGE_CASES)/$$name.log; echo "merge-gds-cases: FAIL, $$name not rejected for its own reason"; exit 1; fi; \
	done
	@echo "merge-gds-cases: PASS"

picture: final
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(BUILD) openroad -exit -no_init flow/picture.tcl > $(BUILD)/final/picture.log 2>&1

CELL_GDS = $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
LAYOUT_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_64x256.lef fakeregfile_128x64.lef)

# HAND-OFF VIEWS
# Every view comes from the final layout, and the drop data from the whole sign-off run of that same layout. The
# timing models are written in one session a corner, from a copy of the functional constraints without the driving
# cell. The mode constraints keep it, as sign-off reads them.
VIEWS ?= $(BUILD)/views
VIEWS_SIGNOFF ?= build/signoff/$(TOP)
view_command = VIEWS=$(VIEWS) $(call pnr_command,flow/views.tcl)

.PHONY: ir activity views-check views-check-cases

sdc: final
	@mkdir -p $(VIEWS)
	sed '/set_driving_cell/d' constraints/common.sdc > $(VIEWS)/common.sdc
	sed 's#constraints/common.sdc#$(VIEWS)/common.sdc#' constraints/func.sdc > $(VIEWS)/func.sdc
	CORNER=SS VIEW=constraints $(view_command) > $(VIEWS)/constraints.log 2>&1 || { tail -20 $(VIEWS)/constraints.log; exit 1; }
	@if grep -E '$(PNR_LOG_ERRORS)' $(VIEWS)/constraints.log; then echo "sdc: FAIL on the messages above"; exit 1; fi
	@grep '^VIEWS' $(VIEWS)/constraints.log

lef netlist &: final
	@mkdir -p $(VIEWS)
	VIEW=layout $(view_command) > $(VIEWS)/layout.log 2>&1 || { tail -20 $(VIEWS)/layout.log; exit 1; }
	@grep '^VIEWS' $(VIEWS)/layout.log

liberty: final sdc
	@for corner in SS FF; do \
	  CORNER=$$corner VIEW=timing $(view_command) > $(VIEWS)/timing_$$corner.log 2>&1 || { tail -20 $(VIEWS)/timing_$$corner.log; exit 1; }; \
	  if grep -E '$(PNR_LOG_ERRORS)' $(VIEWS)/timing_$$corner.log; then echo "liberty: FAIL on the messages above"; exit 1; fi; \
	  grep '^VIEWS' $(VIEWS)/timing_$$corner.log; \
	done

spef: final
	@mkdir -p $(VIEWS)
	cp $(BUILD)/final/$(TOP).spef $(VIEWS)/

ir: final
	@mkdir -p $(VIEWS)
	$(PYTHON_EXE) scripts/ir_views.py $(VIEWS_SIGNOFF) $(BUILD)/final/$(TOP).def $(BUILD)/floorplan/bumps.csv $(VIEWS)

activity: final
	@mkdir -p $(VIEWS)
	SIM="$(SIM)" scripts/virus_activity.sh $(BUILD)/final/$(TOP).v $(VIEWS) $(BUILD)/activity

views: gds lef netlist liberty spef sdc ir activity
	cp $(BUILD)/final/$(TOP).gds $(VIEWS)/
	rm -f $(VIEWS)/common.sdc $(VIEWS)/func.sdc $(VIEWS)/$(TOP).box.lef
	ls -l $(VIEWS)

# READ-BACK
# Each view is read once by the tool that the top uses for it: the layout tool for the abstract, the netlist and the
# activity, the timer for the models and the mode constraints on the netlist with its parasitics, KLayout for the GDS.
# A read fails on an error, on its own findings (READ FAIL), on any warning that names a view file, and on a
# constraint that matches nothing. Its READ lines go to views_check.log.
VIEWS_CHECK = $(VIEWS)/check
TIMER = taskset -c $(CPUS) sta -threads $(THREADS) -no_splash -exit
VIEW_LOG_ERRORS = ^Error|^\[ERROR|^READ FAIL|[Ww]arning.*$(VIEWS)/|(STA-0|Warning )(349|363|366|367|371|471|472|473|474)\b

define read_view
	@$(2) > $(VIEWS_CHECK)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || grep -E '$(VIEW_LOG_ERRORS)' $(VIEWS_CHECK)/$(1).log; then \
	  tail -3 $(VIEWS_CHECK)/$(1).log; echo "views-check: FAIL on $(1) (exit $$status), see $(VIEWS_CHECK)/$(1).log"; exit 1; fi; \
	grep '^READ' $(VIEWS_CHECK)/$(1).log | sed 's/^/$(1): /' | tee -a $(VIEWS)/views_check.log
endef

views-check:
	@mkdir -p $(VIEWS_CHECK)
	@{ echo "READ-BACK of $(VIEWS), layout $(BUILD)/final/$(TOP).def"; \
	  echo "sha256 $$(sha256sum $(BUILD)/final/$(TOP).def | cut -c1-16), sources $$(git rev-parse --short HEAD)"; } > $(VIEWS)/views_check.log
	$(call read_view,layout,VIEWS=$(VIEWS) BUMPS=$(BUILD)/floorplan/bumps.csv $(PNR) scripts/views_read_layout.tcl)
	$(call read_view,model_SS,VIEWS=$(VIEWS) WORK=$(VIEWS_CHECK) KIND=model CORNER=SS $(TIMER) scripts/views_read_timing.tcl)
	$(call read_view,model_FF,VIEWS=$(VIEWS) WORK=$(VIEWS_CHECK) KIND=model CORNER=FF $(TIMER) scripts/views_read_timing.tcl)
	$(call read_view,func_SS,VIEWS=$(VIEWS) WORK=$(VIEWS_CHECK) KIND=netlist MODE=func CORNER=SS $(TIMER) scripts/views_read_timing.tcl)
	$(call read_view,func_FF,VIEWS=$(VIEWS) WORK=$(VIEWS_CHECK) KIND=netlist MODE=func CORNER=FF $(TIMER) scripts/views_read_timing.tcl)
	$(call read_view,shift_SS,VIEWS=$(VIEWS) WORK=$(VIEWS_CHECK) KIND=netlist MODE=shift CORNER=SS $(TIMER) scripts/views_read_timing.tcl)
	$(call read_view,shift_FF,VIEWS=$(VIEWS) WORK=$(VIEWS_CHECK) KIND=netlist MODE=shift CORNER=FF $(TIMER) scripts/views_read_timing.tcl)
	$(call read_view,activity,VIEWS=$(VIEWS) WORK=$(VIEWS_CHECK) KIND=activity CORNER=SS ACTIVITY_HOOKS=tools/activity_hooks.tcl $(PNR) scripts/views_read_timing.tcl)
	$(call read_view,data,taskset -c $(CPUS) $(PYTHON_EXE) scripts/views_read_data.py $(VIEWS) 283.392 190.080 \
	  --cells $(CELL_GDS) --macros fakeram_256x64 fakeram7_64x256 fakeregfile_128x64)
	@echo "views-check: PASS, see $(VIEWS)/views_check.log"

# Each case spoils one view with a sed script, the abstract (lef_*) or the shift constraints (shift_*), and the
# read-back must reject the item that the case is named after.
views-check-cases:
	@mkdir -p $(VIEWS_CHECK)/cases
	@for case in tests/cases/views/lef_*.sed; do \
	  item=$$(basename $$case .sed | sed 's/^lef_//'); log=$(VIEWS_CHECK)/cases/$$item.log; \
	  sed -f $$case $(VIEWS)/$(TOP).lef > $(VIEWS_CHECK)/cases/$$item.lef; \
	  VIEWS=$(VIEWS) BUMPS=$(BUILD)/floorplan/bumps.csv LEF=$(VIEWS_CHECK)/cases/$$item.lef $(PNR) scripts/views_read_layout.tcl \
	    > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^READ FAIL.* $$item[ ,]" $$log; then \
	    echo "views-check-cases: $$case rejected: $$(grep -m1 "^READ FAIL.* $$item[ ,]" $$log)"; \
	  else echo "views-check-cases: FAIL, $$case was not rejected on $$item, see $$log"; exit 1; fi; \
	done
	@for case in tests/cases/views/shift_*.sed; do \
	  item=$$(basename $$case .sed | sed 's/^shift_//'); log=$(VIEWS_CHECK)/cases/$$item.log; \
	  sed -f $$case $(VIEWS)/$(TOP).shift.sdc > $(VIEWS_CHECK)/cases/$$item.sdc; \
	  SDC=$(VIEWS_CHECK)/cases/$$item.sdc VIEWS=$(VIEWS) WORK=$(VIEWS_CHECK)/cases KIND=netlist MODE=shift CORNER=SS \
	    $(TIMER) scripts/views_read_timing.tcl > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^READ FAIL.* $$item[ ,]" $$log; then \
	    echo "views-check-cases: $$case rejected: $$(grep -m1 "^READ FAIL.* $$item[ ,]" $$log)"; \
	  else echo "views-check-cases: FAIL, $$case was not rejected on $$item, see $$log"; exit 1; fi; \
	done

# SIGN-OFF
# The whole run from a clean checkout. Its verdict and the project's own checks are all run before make fails.
# RECORD=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_OUT := build/signoff/$(TOP)

signoff: gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j 4 $(RECORD) || status=1; \
	$(call pnr_command,scripts/check_floorplan.tcl) > $(SIGNOFF_OUT).check_floorplan.log 2>&1 || status=1; \
	$(PYTHON_EXE) scripts/ir_map.py $(SIGNOFF_OUT)/ir $(BUILD)/floorplan/bumps.csv $(SIGNOFF_OUT)/ir_map.png || status=1; \
	$(MAKE) check-own CHECK_NETLIST=$(BUILD)/final/$(TOP).v || status=1; \
	$(MAKE) views views-check views-check-cases || status=1; \
	$(MAKE) lockstep || status=1; \
	$(MAKE) units || status=1; \
	exit $$status

# DRC WINDOWS
# Distinct windows that the DRC draws of sign-off runs on one GDS covered, each draw alone and all together.
DRC_DRAWS ?= $(SIGNOFF_OUT)

drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py $(DRC_DRAWS)

# PROTOCOL MODELS
# Murphi models of the miss protocol, outside CI (Debian package rumur).
model:
	bash model/murphi/run.sh

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/reports $(BUILD)/eq $(BUILD)/early \
	  $(BUILD)/hotspots $(BUILD)/cts $(BUILD)/groute $(BUILD)/route $(BUILD)/finish $(BUILD)/final $(BUILD)/gds $(BUILD)/views
