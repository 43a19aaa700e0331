# ============================================================================
# checks.mk    Project checks beyond sign-off
# ============================================================================

CHECKS_DIR    := $(BUILD)/checks
EXPECT_FAIL   := checks/expect_failure.sh
CHECK_OPENROAD = $(OPENROAD) -no_init -no_splash -exit

ENGINE_PLACED ?= $(BUILD)/bp_engine/4_place.odb
TOP_PLACED    ?= $(BUILD)/bp_top/4_place.odb

.PHONY: checks checks-bad
.PHONY: check-fourstate check-fourstate-bad check-latency
.PHONY: check-floorplan-engine check-floorplan-top check-floorplan-bad
.PHONY: check-scan-shift check-scan-shift-bad

checks:     check-fourstate check-latency check-floorplan-engine check-scan-shift
checks-bad: check-fourstate-bad check-floorplan-bad check-floorplan-top-bad check-scan-shift-bad

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

check-fourstate:
	FOURSTATE_BUILD=$(CHECKS_DIR)/fourstate checks/fourstate/run_fourstate.sh

# The patched loader leaves m_axi_arvalid unknown, and the run must name it.
check-fourstate-bad:
	@mkdir -p $(CHECKS_DIR)/fourstate_bad
	patch -s -o - rtl/bp_loader.sv < tests/cases/fourstate_bad/bp_loader_arvalid_no_reset.patch \
	  > $(CHECKS_DIR)/fourstate_bad/bp_loader.sv
	FOURSTATE_BUILD=$(CHECKS_DIR)/fourstate_bad \
	  $(EXPECT_FAIL) fourstate_arvalid $(CHECKS_DIR)/fourstate_bad/check.log "^FOURSTATE unknown m_axi_arvalid " \
	  checks/fourstate/run_fourstate.sh $(CHECKS_DIR)/fourstate_bad/bp_loader.sv

# ----------------------------------------------------------------------------
# Latency monitor
# ----------------------------------------------------------------------------

# Every bench run with the monitor bound into the loader, then five copies
# of the RTL with a station or tap stage removed or added, each of which
# the monitor must catch.
check-latency:
	LATENCY_BUILD=$(CHECKS_DIR)/latency checks/latency/run_latency_monitor.sh

# ----------------------------------------------------------------------------
# Floorplan and scan structure
# ----------------------------------------------------------------------------

check-floorplan-engine:
	CHECK_DB=$(ENGINE_PLACED) $(CHECK_OPENROAD) checks/floorplan_check.tcl

check-floorplan-top:
	CHECK_DB=$(TOP_PLACED) $(CHECK_OPENROAD) checks/floorplan_check.tcl

# A chain stage moved one engine pitch west, and a station register moved
# out of its fence, each in a copy of the top's placed database.
TOP_FLOORPLAN_FAULTS := stage_column:scan_stages station_cell:station_fence
TOP_FLOORPLAN_CASES  := $(foreach entry,$(TOP_FLOORPLAN_FAULTS),check-floorplan-top-bad-$(firstword $(subst :, ,$(entry))))

.PHONY: check-floorplan-top-bad $(TOP_FLOORPLAN_CASES)
check-floorplan-top-bad: $(TOP_FLOORPLAN_CASES)

define top_floorplan_fault
check-floorplan-top-bad-$(1):
	@mkdir -p $$(FLOORPLAN_BAD)
	@GOOD_DB=$(TOP_PLACED) FAULT=$(1) BAD_DB=$$(FLOORPLAN_BAD)/top_$(1).odb \
	  $(CHECK_OPENROAD) tests/cases/floorplan_bad/break_top_floorplan.tcl > $$(FLOORPLAN_BAD)/top_$(1).break.log 2>&1 \
	  || { tail -5 $$(FLOORPLAN_BAD)/top_$(1).break.log; exit 1; }
	@CHECK_DB=$$(FLOORPLAN_BAD)/top_$(1).odb \
	  $(EXPECT_FAIL) floorplan_top_$(1) $$(FLOORPLAN_BAD)/top_$(1).log "^FAIL $(2) " \
	  $(CHECK_OPENROAD) checks/floorplan_check.tcl
endef

$(foreach entry,$(TOP_FLOORPLAN_FAULTS),$(eval $(call top_floorplan_fault,$(firstword $(subst :, ,$(entry))),$(lastword $(subst :, ,$(entry))))))

# Each fault is planted in a copy of the engine's placed database and must
# fail its own item. Every fault is a target of its own, so that make -j
# runs them side by side.
FLOORPLAN_FAULTS := sram_orientation:sram_orientation north_pin:pin_edge keepout:keepouts cut_chain:scan_chains
FLOORPLAN_BAD    := $(CHECKS_DIR)/floorplan_bad
FLOORPLAN_CASES  := $(foreach entry,$(FLOORPLAN_FAULTS),check-floorplan-bad-$(firstword $(subst :, ,$(entry)))) check-floorplan-bad-m7

.PHONY: $(FLOORPLAN_CASES)
check-floorplan-bad: $(FLOORPLAN_CASES)

# $(1) fault, $(2) item that must fail
define floorplan_fault
check-floorplan-bad-$(1):
	@mkdir -p $(FLOORPLAN_BAD)
	@GOOD_DB=$(ENGINE_PLACED) FAULT=$(1) BAD_DB=$(FLOORPLAN_BAD)/$(1).odb \
	  $(CHECK_OPENROAD) tests/cases/floorplan_bad/break_floorplan.tcl > $(FLOORPLAN_BAD)/$(1).break.log 2>&1 \
	  || { tail -5 $(FLOORPLAN_BAD)/$(1).break.log; exit 1; }
	@CHECK_DB=$(FLOORPLAN_BAD)/$(1).odb CHECK_NETLIST=$(dir $(ENGINE_PLACED))1_synth.v \
	  $(EXPECT_FAIL) floorplan_$(1) $(FLOORPLAN_BAD)/$(1).log "^FAIL $(2) " \
	  $(CHECK_OPENROAD) checks/floorplan_check.tcl
endef

$(foreach entry,$(FLOORPLAN_FAULTS),$(eval $(call floorplan_fault,$(firstword $(subst :, ,$(entry))),$(lastword $(subst :, ,$(entry))))))

check-floorplan-bad-m7:
	@mkdir -p $(FLOORPLAN_BAD)
	CHECK_DB=$(ENGINE_PLACED) CHECK_CFG=tests/cases/floorplan_bad/bp_engine_m7.cfg \
	  $(EXPECT_FAIL) floorplan_m7 $(FLOORPLAN_BAD)/m7.log "^FAIL routing_layers " \
	  $(CHECK_OPENROAD) checks/floorplan_check.tcl

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

check-scan-shift:
	CHECK_DB=$(ENGINE_PLACED) SCAN_BUILD=$(CHECKS_DIR)/scan_shift OPENROAD=$(OPENROAD) YOSYS=$(YOSYS) \
	  checks/scan_shift/run_scan_shift.sh

# One scan input of the netlist is left open, and a chain must fail.
check-scan-shift-bad:
	CHECK_DB=$(ENGINE_PLACED) SCAN_BUILD=$(CHECKS_DIR)/scan_shift_bad OPENROAD=$(OPENROAD) YOSYS=$(YOSYS) \
	  $(EXPECT_FAIL) scan_shift_cut $(CHECKS_DIR)/scan_shift_bad/check.log "^SCAN chain [0-9]+ FAIL" \
	  checks/scan_shift/run_scan_shift.sh tests/cases/scan_shift_bad/cut_scan_input.py

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

.PHONY: check-vt-share check-vt-share-bad

VT_SHARE_DBS ?= $(ENGINE_PLACED)

# Without pipefail the grep would hide a failing database.
check-vt-share:
	@set -eo pipefail; for db in $(VT_SHARE_DBS); do CHECK_DB=$$db $(CHECK_OPENROAD) checks/vt_share.tcl | grep -E "^(PASS|FAIL)"; done

# Most low-Vt cells of the placed engine are swapped to SLVT.
check-vt-share-bad:
	@mkdir -p $(CHECKS_DIR)/vt_share_bad
	GOOD_DB=$(ENGINE_PLACED) BAD_DB=$(CHECKS_DIR)/vt_share_bad/bad.odb \
	  $(CHECK_OPENROAD) tests/cases/vt_share_bad/swap_to_slvt.tcl > $(CHECKS_DIR)/vt_share_bad/swap.log 2>&1
	CHECK_DB=$(CHECKS_DIR)/vt_share_bad/bad.odb \
	  $(EXPECT_FAIL) slvt_share $(CHECKS_DIR)/vt_share_bad/check.log "^FAIL slvt_share " \
	  $(CHECK_OPENROAD) checks/vt_share.tcl

# ----------------------------------------------------------------------------
# Flat timing and the engine port budget
# ----------------------------------------------------------------------------

.PHONY: check-flat-timing check-flat-timing-bad

# Both levels are read from their sign-off runs' final netlists and
# parasitics.
FLAT_ENGINE ?= $(BUILD)/signoff/bp_engine
FLAT_TOP    ?= $(BUILD)/signoff/bp_top
FLAT_DIR    := $(CHECKS_DIR)/flat_timing

check-flat-timing:
	FLAT_ENGINE=$(FLAT_ENGINE) FLAT_TOP=$(FLAT_TOP) FLAT_BUILD=$(FLAT_DIR) checks/flat_timing.sh

# The budgets are read against engine constraints of 10 ps, which the
# design's own figures break, and the flat run is repeated with the main
# clock at 400 ps, which it cannot meet.
check-flat-timing-bad:
	@mkdir -p $(CHECKS_DIR)/flat_bad/sdc
	for mode in func shift; do \
	  sed -E 's/(set_(input|output)_delay +\{\*\}\$$outside +-max) +[0-9.]+/\1 10/' \
	    constraints/bp_engine_$$mode.sdc > $(CHECKS_DIR)/flat_bad/sdc/bp_engine_$$mode.sdc; \
	done
	$(EXPECT_FAIL) flat_budget $(CHECKS_DIR)/flat_bad/budget.log "^FAIL engine_port_budget: " \
	  tclsh checks/flat_budget.tcl $(FLAT_DIR) $(CHECKS_DIR)/flat_bad/sdc "func shift" "slow fast"
	sed -E 's/^create_clock -name clk +-period [0-9.]+/create_clock -name clk -period 400/' \
	  constraints/bp_top_func.sdc > $(CHECKS_DIR)/flat_bad/sdc/bp_top_func.sdc
	FLAT_ENGINE=$(FLAT_ENGINE) FLAT_TOP=$(FLAT_TOP) FLAT_BUILD=$(CHECKS_DIR)/flat_bad/run \
	  SDC_DIR=$(CHECKS_DIR)/flat_bad/sdc FLAT_MODES=func FLAT_CORNERS=slow \
	  $(EXPECT_FAIL) flat_period $(CHECKS_DIR)/flat_bad/period.log "^FAIL flat_timing: func slow setup" \
	  checks/flat_timing.sh
include checks/scan_top.mk
