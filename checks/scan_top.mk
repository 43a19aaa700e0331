# ============================================================================
# scan_top.mk    Scan shift simulation of the top level
# ============================================================================

.PHONY: check-scan-shift-top check-scan-shift-top-bad

check-scan-shift-top:
	SCAN_LEVEL=bp_top CHECK_DB=$(TOP_PLACED) ENGINE_DB=$(ENGINE_PLACED) SCAN_BUILD=$(CHECKS_DIR)/scan_shift_top \
	  OPENROAD=$(OPENROAD) YOSYS=$(YOSYS) checks/scan_shift/run_scan_shift.sh

# Engine 3 takes a constant on its scan input of chain 1 in a copy of the
# top netlist, so top chain 13 must fail.
check-scan-shift-top-bad:
	SCAN_LEVEL=bp_top CHECK_DB=$(TOP_PLACED) ENGINE_DB=$(ENGINE_PLACED) SCAN_BUILD=$(CHECKS_DIR)/scan_shift_top_bad \
	  OPENROAD=$(OPENROAD) YOSYS=$(YOSYS) \
	  $(EXPECT_FAIL) scan_shift_top_cut $(CHECKS_DIR)/scan_shift_top_bad/check.log "^SCAN chain 13 FAIL" \
	  checks/scan_shift/run_scan_shift.sh tests/cases/scan_shift_top_bad/tie_engine_scan_input.py
