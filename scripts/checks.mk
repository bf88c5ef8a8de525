# OWN CHECKS
# The scan and SLVT checks take the final netlist once it exists. The simulator command SIM comes from the tools.
CHECKS_DIR := build/checks
CHECK_NETLIST ?= $(if $(wildcard $(BUILD)/final/$(TOP).v),$(BUILD)/final/$(TOP).v,$(BUILD)/place/placed.v)
SLVT_MAX_PCT := 32

check_scan = SIM="$(SIM)" scripts/check_scan.sh $(CHECK_NETLIST) $(CHECKS_DIR)/scan
check_reset_rtl = SIM="$(SIM)" scripts/check_reset.sh rtl $(CHECKS_DIR)/reset $(RTL_FILES)
check_reset_netlist = SIM="$(SIM)" scripts/check_reset.sh netlist $(CHECKS_DIR)/reset $(NETLIST)
check_vt = tclsh scripts/vt_share.tcl $(CHECK_NETLIST) $(SLVT_MAX_PCT)

.PHONY: check-scan check-reset check-vt check-own check-own-cases

check-scan:
	@if $(check_scan); then echo "check-scan: PASS"; else echo "check-scan: FAIL"; exit 1; fi

# The RTL and the synthesized netlist are both run, and either one fails the check.
check-reset:
	@failed=0; $(check_reset_rtl) || failed=1; $(check_reset_netlist) || failed=1; \
	if [ $$failed -eq 0 ]; then echo "check-reset: PASS"; else echo "check-reset: FAIL"; exit 1; fi

check-vt:
	@if $(check_vt); then echo "check-vt: PASS"; else echo "check-vt: FAIL"; exit 1; fi

check-own:
	@failed=""; \
	$(check_scan) || failed="$$failed check-scan"; \
	$(check_reset_rtl) || failed="$$failed check-reset"; \
	$(check_reset_netlist) || failed="$$failed check-reset"; \
	$(check_vt) || failed="$$failed check-vt"; \
	if [ -z "$$failed" ]; then echo "check-own: PASS"; else echo "check-own: FAIL on$$failed"; exit 1; fi

# BAD INPUTS
# Each case feeds one check a wrong input in build/, and the check must fail on the item that the case is named
# after.
check-own-cases:
	@mkdir -p $(CHECKS_DIR)/cases; failed=0; \
	for case in tests/cases/check_scan/*.tcl; do \
	  item=$$(basename $$case .tcl); dir=$(CHECKS_DIR)/cases/$$item; log=$$dir.log; mkdir -p $$dir; \
	  { tclsh $$case $(CHECK_NETLIST) $$dir/netlist.v && SIM="$(SIM)" scripts/check_scan.sh $$dir/netlist.v $$dir; } > $$log 2>&1; \
	  if grep -q "CHECK FAIL $$item:" $$log; then echo "check-own-cases: $$case rejected: $$(grep -m1 "CHECK FAIL $$item:" $$log)"; \
	  else echo "check-own-cases: FAIL, $$case was not rejected on $$item, see $$log"; failed=1; fi; \
	done; \
	for case in tests/cases/check_reset/*.patch; do \
	  item=$$(basename $$case .patch); dir=$(CHECKS_DIR)/cases/$$item; log=$$dir.log; rm -rf $$dir; mkdir -p $$dir/source; \
	  { cp --parents $(RTL_FILES) $$dir/source && patch -s -p1 -d $$dir/source < $$case && \
	    SIM="$(SIM)" scripts/check_reset.sh rtl $$dir $(addprefix $$dir/source/,$(RTL_FILES)); } > $$log 2>&1; \
	  if grep -q "CHECK FAIL $$item:" $$log; then echo "check-own-cases: $$case rejected: $$(grep -m1 "CHECK FAIL $$item:" $$log)"; \
	  else echo "check-own-cases: FAIL, $$case was not rejected on $$item, see $$log"; failed=1; fi; \
	done; \
	for case in tests/cases/check_vt/*.txt; do \
	  item=$$(basename $$case .txt); log=$(CHECKS_DIR)/cases/$$item.log; \
	  tclsh scripts/vt_share.tcl $(CHECK_NETLIST) $$(cat $$case) > $$log 2>&1; \
	  if grep -q "CHECK FAIL $$item:" $$log; then echo "check-own-cases: $$case rejected: $$(grep -m1 "CHECK FAIL $$item:" $$log)"; \
	  else echo "check-own-cases: FAIL, $$case was not rejected on $$item, see $$log"; failed=1; fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "check-own-cases: PASS"; else echo "check-own-cases: FAIL"; exit 1; fi
