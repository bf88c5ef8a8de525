# TOOLS
# Synthesis, layout and equivalence run on THREADS cores, pinned to the CPU list CPUS.
SYNTH := taskset -c $(CPUS) gatesyn
PNR := taskset -c $(CPUS) laypnr -exit
EQUIV := taskset -c $(CPUS) eqcheck

# SYNTHESIS
SYNTH_SCRIPT := tools/synth.tcl
synth_command = THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT) $(BUILD)/synth $(TOP) constraints/func.sdc $(RTL_FILES)

# LAYOUT
# pnr_command STEP runs flow/STEP.tcl with the flow's folders and the netlist in the environment.
pnr_command = FLOW_DIR=$(BUILD) THREADS=$(THREADS) NETLIST=$(NETLIST) LAYOUT_HOOKS=tools/layout_hooks.tcl $(PNR) $(1)

# A constraint that names nothing, or an exception left with an empty list, only warns in the timer. The flow
# reads these messages of the layout tool as errors.
PNR_LOG_ERRORS := STA-0349|STA-0363|STA-0366|STA-0367|STA-0371|STA-0471|STA-0472|STA-0473|STA-0474
# The same for synthesis: an SDC line that it could not run.
SYNTH_LOG_ERRORS := SDC-002

# EQUIVALENCE
# The reference is the RTL with the scan outputs taken off, and the netlist gets the same cut. scan_en is held at
# 0, so the proof covers functional mode; scan is checked by the shift simulation instead. The two clocks are
# asynchronous, so the checker's rule on glitches and crossings is off and crossings stay with the sign-off check.
# Where the reference holds x (the findings say so), an x of the RTL may match any value of the netlist.
EQ_DIR = $(realpath $(BUILD))/eq
EQ_LIBS = $(foreach group,INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz AO_LVT_SS_nldm_211120.lib.gz \
  OA_LVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  AO_SLVT_SS_nldm_211120.lib.gz OA_SLVT_SS_nldm_211120.lib.gz,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))
EQ_SEQ_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
EQ_MACRO_LIBS = $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

define eq_recipe
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/inputs
	@$(SYNTH) ref --top $(TOP) --lib $(EQ_SEQ_LIB) $(foreach lib,$(EQ_LIBS) $(EQ_MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(EQ_DIR)/inputs/findings.txt -o $(EQ_DIR)/inputs/ref.v $(RTL_FILES) \
	  > $(EQ_DIR)/ref.log 2>&1
	@python3 tools/cut_scan_out.py $(BUILD)/place/placed.v > $(EQ_DIR)/inputs/net.v
	@cp -r $(BUILD)/synth/hints $(EQ_DIR)/inputs/hints
	@golden_x=free; if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/inputs/findings.txt; then golden_x=dont_care; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"; \
	  echo "  - ['inputs/net.v', 'inputs/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQ_SEQ_LIB) $(EQ_LIBS) $(EQ_MACRO_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_core, clk_reg]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_core_n: 0, rst_reg_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "ignored_cells: [TAPCELL_ASAP7_75t_L]"; \
	  echo "hints: ['inputs/hints']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eq.log"; } > $(EQ_DIR)/job.yaml
	@cd $(EQ_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "eq: FAIL (exit $$status; only 0 is a proof)"; exit 1; fi; echo "eq: PASS"
endef

# SIMULATION
# The project's own scan shift and four-state reset checks run in the simulator.
SIM := taskset -c $(CPUS) poppy sim -nospecify --threads $(THREADS)

# ACTIVITY
# sim_activity FILE,SCOPE,FROM,TO,STATUS runs the simulator with the switching activity of the instance SCOPE
# (dotted path) written to FILE as SAIF over FROM to TO in ps, arrays included, and ends the run at TO. The run then
# exits 1, so sim_activity_ended TO,STATUS tells from the status file whether it ended there and nowhere else.
sim_activity = $(SIM) +vcd_arrays --activity $(1) --activity-scope $(2) --activity-from $(3) -timeout $(4) \
  --status $(5) --status-ended
sim_activity_ended = grep -qx "timeout $(1)" $(2)
