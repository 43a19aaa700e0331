# ============================================================================
# scan_top.mk    Scan shift simulation of the top level
# ============================================================================

.PHONY: check-scan-shift-top check-scan-shift-top-bad

SCAN_TOP_RUN = SCAN_LEVEL=bp_top CHECK_DB=$(TOP_PLACED) ENGINE_DB=$(ENGINE_PLACED) \
  OPENROAD=$(OPENROAD) YOSYS=$(YOSYS)

check-scan-shift-top:
	$(SCAN_TOP_RUN) SCAN_BUILD=$(CHECKS_DIR)/scan_shift_top checks/scan_shift/run_scan_shift.sh

# Each edit of a copy of the top netlist breaks chain 1 of engine 3, which
# is top chain 13: a constant on the engine's scan input, and the last
# inbound stage before it replaced by an inverter, one flop short.
check-scan-shift-top-bad:
	$(SCAN_TOP_RUN) SCAN_BUILD=$(CHECKS_DIR)/scan_shift_top_bad \
	  $(EXPECT_FAIL) scan_shift_top_cut $(CHECKS_DIR)/scan_shift_top_bad/check.log "^SCAN chain 13 FAIL" \
	  checks/scan_shift/run_scan_shift.sh tests/cases/scan_shift_top_bad/tie_engine_scan_input.py
	$(SCAN_TOP_RUN) SCAN_BUILD=$(CHECKS_DIR)/scan_shift_top_stage \
	  $(EXPECT_FAIL) scan_shift_top_stage $(CHECKS_DIR)/scan_shift_top_stage/check.log "^SCAN chain 13 FAIL" \
	  checks/scan_shift/run_scan_shift.sh tests/cases/scan_shift_top_bad/skip_scan_stage.py
