# VIRUS ACTIVITY
# The testbench's virus test runs once in full, which checks it and prints its window (virus_start_ns to
# virus_end_ns), and once more with the activity of that window written as SAIF. VIRUS_NETLIST names the netlist
# that runs, by default the placed one; VIRUS_NETLIST=rtl runs the RTL. Neither reruns a stage of the flow.
VIRUS := $(BUILD)/virus
VIRUS_NETLIST ?= $(BUILD)/place/placed.v
VIRUS_PERIOD_NS := 0.943
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))')
virus_design = $(if $(filter rtl,$(VIRUS_NETLIST)),tb/cells/ICGx1_ASAP7_75t_L.sv $(RTL_FILES),$(VIRUS)/cells.v $(VIRUS_NETLIST))

.PHONY: virus hotspots-analysis power-tracks drop-gaps

virus:
	@mkdir -p $(VIRUS)
	@if [ "$(VIRUS_NETLIST)" != rtl ]; then \
	  test -s $(VIRUS_NETLIST) || { echo "virus: FAIL, $(VIRUS_NETLIST) is missing"; exit 1; }; \
	  tclsh scripts/cell_models.tcl $(VIRUS)/cells.v || { echo "virus: FAIL, cell models not written"; exit 1; }; \
	fi
	@$(SIM) $(virus_design) tb/macros/*.sv $(BENCH_FILES) --top pattie_ndc_tb +test=virus +period_ns=$(VIRUS_PERIOD_NS) \
	  > $(VIRUS)/window.log 2>&1 || { tail -5 $(VIRUS)/window.log; echo "virus: FAIL, the virus test did not pass"; exit 1; }
	@grep -q '^BENCH PASS' $(VIRUS)/window.log || { echo "virus: FAIL, no BENCH PASS in $(VIRUS)/window.log"; exit 1; }
	@start=$$(awk '$$1 == "FIGURE" && $$2 == "virus_start_ns" { printf "%d", $$3 * 1000 }' $(VIRUS)/window.log); \
	end=$$(awk '$$1 == "FIGURE" && $$2 == "virus_end_ns" { printf "%d", $$3 * 1000 }' $(VIRUS)/window.log); \
	if [ -z "$$start" ] || [ -z "$$end" ]; then echo "virus: FAIL, the test printed no window"; exit 1; fi; \
	rm -f $(VIRUS)/virus.saif $(VIRUS)/status.txt; \
	$(call sim_activity,$(VIRUS)/virus.saif,pattie_ndc_tb.dut,$$start,$$end,$(VIRUS)/status.txt) $(virus_design) \
	  tb/macros/*.sv $(BENCH_FILES) --top pattie_ndc_tb +test=virus +period_ns=$(VIRUS_PERIOD_NS) > $(VIRUS)/activity.log 2>&1; \
	$(call sim_activity_ended,$$end,$(VIRUS)/status.txt) || { echo "virus: FAIL, the activity run did not end at $$end ps"; exit 1; }; \
	grep -q "^(DURATION $$((end - start)))" $(VIRUS)/virus.saif || { echo "virus: FAIL, $(VIRUS)/virus.saif does not span the window"; exit 1; }; \
	echo "$(VIRUS_NETLIST) $$start $$end" > $(VIRUS)/virus.source; \
	echo "virus: $(VIRUS)/virus.saif of $(VIRUS_NETLIST), $$start to $$end ps"

# VIRUS DROP AND HOT SPOTS
# The drop of the virus on a saved stage (STAGE_DB) at SS, and the tiles over the threshold. The threshold is the
# bar at the virus power (15.1 mV) less 1 mV, less the largest growth of a region's worst drop from placement to the
# final layout (1.47 mV, VSS), less the most that sign-off read above this analysis on the same final layout
# (3.51 mV, VDD at the macro pins). Both were measured with make drop-gaps on the signoff_6 layout.
STAGE_DB ?= $(BUILD)/place/placed.odb
HOTSPOTS_DIR ?= $(BUILD)/virus_drop
HOTSPOT_BUMPS ?= $(BUILD)/floorplan/bumps.csv
HOTSPOT_TILE_UM := 10.8
HOTSPOT_THRESHOLD_MV ?= 9.12
VIRUS_SAIF ?= $(VIRUS)/virus.saif

hotspots-analysis:
	@for file in $(STAGE_DB) $(VIRUS_SAIF) $(HOTSPOT_BUMPS); do \
	  test -s $$file || { echo "hotspots-analysis: FAIL, $$file is missing"; exit 1; }; done
	@mkdir -p $(HOTSPOTS_DIR)
	@rm -f $(HOTSPOTS_DIR)/VDD.voltage.csv $(HOTSPOTS_DIR)/VSS.voltage.csv
	@CORNER=SS STAGE_DB=$(STAGE_DB) DROP_DIR=$(HOTSPOTS_DIR) VIRUS_SAIF=$(VIRUS_SAIF) VIRUS_SCOPE=pattie_ndc_tb/dut \
	  $(call pnr_command,flow/virus_drop.tcl) > $(HOTSPOTS_DIR)/virus_drop.log 2>&1 || \
	  { tail -20 $(HOTSPOTS_DIR)/virus_drop.log; echo "hotspots-analysis: FAIL, see $(HOTSPOTS_DIR)/virus_drop.log"; exit 1; }
	@grep -E '^DROP|Worstcase IR drop' $(HOTSPOTS_DIR)/virus_drop.log
	$(PYTHON_EXE) scripts/hot_spots.py analyze $(HOTSPOTS_DIR) $(HOTSPOT_BUMPS) $(HOTSPOTS_DIR) \
	  --tile $(HOTSPOT_TILE_UM) --threshold-mv $(HOTSPOT_THRESHOLD_MV)

# DROP ALLOWANCES
# Both allowances of the threshold by region and net: growth from the placed to the final database, and what
# sign-off reads above the analysis of that final layout. Each analysis is hotspots-analysis with its own
# HOTSPOTS_DIR, and SIGNOFF_IR is the ir folder of a sign-off run on the same final layout.
DROP_PLACED ?= $(BUILD)/virus_drop_placed
DROP_FINAL ?= $(BUILD)/virus_drop_final
SIGNOFF_IR ?= build/signoff/$(TOP)/ir

drop-gaps:
	$(PYTHON_EXE) scripts/drop_gaps.py $(DROP_PLACED) $(DROP_FINAL) $(SIGNOFF_IR) --csv $(DROP_FINAL)/gaps.csv

# STRAP TRACKS
power-tracks:
	@test -s $(STAGE_DB) || { echo "power-tracks: FAIL, $(STAGE_DB) is missing"; exit 1; }
	@mkdir -p $(HOTSPOTS_DIR)
	@STAGE_DB=$(STAGE_DB) $(call pnr_command,scripts/power_tracks.tcl) > $(HOTSPOTS_DIR)/power_tracks.log 2>&1 || \
	  { tail -20 $(HOTSPOTS_DIR)/power_tracks.log; echo "power-tracks: FAIL, see $(HOTSPOTS_DIR)/power_tracks.log"; exit 1; }
	@grep '^TRACKS' $(HOTSPOTS_DIR)/power_tracks.log
