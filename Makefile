# ============================================================================
# Makefile    Baroque-BP implementation flow
# ============================================================================

THREADS  ?= 8
BUILD    ?= build
YOSYS    ?= yosys
OPENROAD ?= openroad

export FLOW_HOME       ?= /opt/orfs/flow
export TMPDIR          ?= /tmp
export QT_QPA_PLATFORM ?= offscreen
export THREADS

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage's .hash file holds the hash of its inputs and of the previous
# stage's .hash, and is rewritten only when that content changes. Stages
# depend on the .hash files, so file dates outside build/ never matter.
define write_hash
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(@D)/logs
	@echo "$(LEVEL) $(STAGE)"
	@start=$$(date +%s); \
	LEVEL=$(LEVEL) BUILD_DIR=$(@D) $(1) > $(@D)/logs/$(STAGE).log 2>&1 || { tail -30 $(@D)/logs/$(STAGE).log; exit 1; }; \
	echo "$$(( $$(date +%s) - start )) s" > $(@D)/logs/$(STAGE).time
endef

FLOW_SHARED := flow/platform.tcl flow/common.tcl

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------

# $(1) level, $(2) short name, $(3) constraints
define level_rules

$(1)_DIR   := $(BUILD)/$(1)
$(1)_RTL   := $$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
$(1)_BASE  := $(FLOW_SHARED) flow/$(1).cfg $(3)

$$($(1)_DIR)/1_synth.hash: FORCE
	$$(call write_hash,flow/platform.tcl flow/$(1).cfg flow/1_synth.tcl $$($(1)_RTL))

$$($(1)_DIR)/1_synth.v: LEVEL := $(1)
$$($(1)_DIR)/1_synth.v: STAGE := 1_synth
$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/1_synth.hash
	$$(call run_stage,$(YOSYS) -c flow/1_synth.tcl)

$$($(1)_DIR)/2_floorplan.hash: $$($(1)_DIR)/1_synth.hash FORCE
	$$(call write_hash,$$($(1)_BASE) flow/2_floorplan.tcl flow/$(1)_pins.tcl $$<)

$$($(1)_DIR)/2_floorplan.odb: LEVEL := $(1)
$$($(1)_DIR)/2_floorplan.odb: STAGE := 2_floorplan
$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/2_floorplan.hash $$($(1)_DIR)/1_synth.v
	$$(call run_stage,$(OPENROAD) -no_init -no_splash -exit flow/2_floorplan.tcl)

$$($(1)_DIR)/3_pdn.hash: $$($(1)_DIR)/2_floorplan.hash FORCE
	$$(call write_hash,$$($(1)_BASE) flow/3_pdn.tcl $$<)

$$($(1)_DIR)/3_pdn.odb: LEVEL := $(1)
$$($(1)_DIR)/3_pdn.odb: STAGE := 3_pdn
$$($(1)_DIR)/3_pdn.odb: $$($(1)_DIR)/3_pdn.hash $$($(1)_DIR)/2_floorplan.odb
	$$(call run_stage,$(OPENROAD) -no_init -no_splash -exit flow/3_pdn.tcl)

$$($(1)_DIR)/4_place.hash: $$($(1)_DIR)/3_pdn.hash FORCE
	$$(call write_hash,$$($(1)_BASE) flow/4_place.tcl flow/scan_chains.tcl flow/picture.tcl $$<)

$$($(1)_DIR)/4_place.odb: LEVEL := $(1)
$$($(1)_DIR)/4_place.odb: STAGE := 4_place
$$($(1)_DIR)/4_place.odb: $$($(1)_DIR)/4_place.hash $$($(1)_DIR)/3_pdn.odb
	$$(call run_stage,$(OPENROAD) -no_init -no_splash -exit flow/4_place.tcl)

$$($(1)_DIR)/5_cts.hash: $$($(1)_DIR)/4_place.hash FORCE
	$$(call write_hash,$$($(1)_BASE) flow/5_cts.tcl $$<)

$$($(1)_DIR)/5_cts.odb: LEVEL := $(1)
$$($(1)_DIR)/5_cts.odb: STAGE := 5_cts
$$($(1)_DIR)/5_cts.odb: $$($(1)_DIR)/5_cts.hash $$($(1)_DIR)/4_place.odb
	$$(call run_stage,$(OPENROAD) -no_init -no_splash -exit flow/5_cts.tcl)

$$($(1)_DIR)/6_route.hash: $$($(1)_DIR)/5_cts.hash FORCE
	$$(call write_hash,$$($(1)_BASE) flow/6_route.tcl $$<)

$$($(1)_DIR)/6_route.odb: LEVEL := $(1)
$$($(1)_DIR)/6_route.odb: STAGE := 6_route
$$($(1)_DIR)/6_route.odb: $$($(1)_DIR)/6_route.hash $$($(1)_DIR)/5_cts.odb
	$$(call run_stage,$(OPENROAD) -no_init -no_splash -exit flow/6_route.tcl)

$$($(1)_DIR)/6_eco.hash: $$($(1)_DIR)/6_route.hash FORCE
	$$(call write_hash,$$($(1)_BASE) flow/6_eco.tcl flow/extract.tcl $$<)

$$($(1)_DIR)/6_eco.odb: LEVEL := $(1)
$$($(1)_DIR)/6_eco.odb: STAGE := 6_eco
$$($(1)_DIR)/6_eco.odb: $$($(1)_DIR)/6_eco.hash $$($(1)_DIR)/6_route.odb
	$$(call run_stage,$(OPENROAD) -no_init -no_splash -exit flow/6_eco.tcl)

$$($(1)_DIR)/7_finish.hash: $$($(1)_DIR)/6_eco.hash FORCE
	$$(call write_hash,$$($(1)_BASE) flow/7_finish.tcl flow/stream_gds.py flow/picture.tcl $$<)

$$($(1)_DIR)/7_finish.odb: LEVEL := $(1)
$$($(1)_DIR)/7_finish.odb: STAGE := 7_finish
$$($(1)_DIR)/7_finish.odb: $$($(1)_DIR)/7_finish.hash $$($(1)_DIR)/6_eco.odb
	$$(call run_stage,$(OPENROAD) -no_init -no_splash -exit flow/7_finish.tcl)

.PHONY: $(2)-synth $(2)-floorplan $(2)-pdn $(2)-place $(2)-cts $(2)-route $(2)-eco $(2)-finish $(2)-clean
$(2)-synth:     $$($(1)_DIR)/1_synth.v
$(2)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$(2)-pdn:       $$($(1)_DIR)/3_pdn.odb
$(2)-place:     $$($(1)_DIR)/4_place.odb
$(2)-cts:       $$($(1)_DIR)/5_cts.odb
$(2)-route:     $$($(1)_DIR)/6_route.odb
$(2)-eco:       $$($(1)_DIR)/6_eco.odb
$(2)-finish:    $$($(1)_DIR)/7_finish.odb

$(2)-clean:
	rm -rf $$($(1)_DIR)

endef

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

$(eval $(call level_rules,bp_engine,engine,constraints/bp_engine_func.sdc))

# ----------------------------------------------------------------------------
# Engine design checks
# ----------------------------------------------------------------------------

# The placed engine is held to its constraints, macro legality and supply
# connections. ENGINE_CHECK_DB and ENGINE_CHECK_SDC point the check at other
# inputs; the first SDC is the functional mode.
ENGINE_CHECK_DB  ?= $(bp_engine_DIR)/4_place.odb
ENGINE_CHECK_SDC ?= constraints/bp_engine_func.sdc constraints/bp_engine_shift.sdc
ENGINE_CHECK_RUN  = env LEVEL=bp_engine THREADS=$(THREADS) $(OPENROAD) -no_init -no_splash -exit flow/check_setup.tcl

$(bp_engine_DIR)/check_setup.hash: $(bp_engine_DIR)/4_place.hash FORCE
	$(call write_hash,$(FLOW_SHARED) flow/bp_engine.cfg flow/check_setup.tcl $(ENGINE_CHECK_SDC) $<)

$(bp_engine_DIR)/check_setup.pass: LEVEL := bp_engine
$(bp_engine_DIR)/check_setup.pass: STAGE := check_setup
$(bp_engine_DIR)/check_setup.pass: $(bp_engine_DIR)/check_setup.hash $(ENGINE_CHECK_DB)
	$(call run_stage,env CHECK_DB=$(ENGINE_CHECK_DB) CHECK_SDC="$(ENGINE_CHECK_SDC)" $(ENGINE_CHECK_RUN))
	@grep -E "^(PASS|FAIL)" $(@D)/reports/check_setup.rpt
	@cp $(@D)/reports/check_setup.rpt $@

# Each bad input must fail its own item: a bad SDC is passed as the check's
# SDC, and a planted fault goes into a copy of the placed database. Every
# bad input is a target of its own, so that make -j runs them side by side.
ENGINE_BAD_DIR   := $(bp_engine_DIR)/check_bad
ENGINE_BAD_SDC   := unmatched:sdc_objects unconstrained:constrained
ENGINE_BAD_DB    := macro_overlap:macros macro_off_grid:macros macro_outside:macros macro_unplaced:macros supply_open:supply_pins
EXPECT_FAILURE   := checks/expect_failure.sh

case_name = $(firstword $(subst :, ,$(1)))
case_item = $(lastword $(subst :, ,$(1)))

# $(1) case, $(2) item that must fail
define engine_bad_sdc
engine-check-bad-$(1): $(bp_engine_DIR)/4_place.odb
	@mkdir -p $(ENGINE_BAD_DIR)/$(1)
	@BUILD_DIR=$(ENGINE_BAD_DIR)/$(1) CHECK_DB=$(bp_engine_DIR)/4_place.odb CHECK_SDC=tests/cases/engine_check/$(1).sdc \
	    $(EXPECT_FAILURE) $(1) $(ENGINE_BAD_DIR)/$(1)/check.log "^FAIL $(2) " $(ENGINE_CHECK_RUN)
endef

define engine_bad_db
engine-check-bad-$(1): $(bp_engine_DIR)/4_place.odb
	@mkdir -p $(ENGINE_BAD_DIR)/$(1)
	@GOOD_DB=$(bp_engine_DIR)/4_place.odb BAD_DB=$(ENGINE_BAD_DIR)/$(1)/bad.odb FAULT=$(1) \
	    $(OPENROAD) -no_init -no_splash -exit tests/cases/engine_check/break_placement.tcl > $(ENGINE_BAD_DIR)/$(1)/break.log 2>&1 \
	    || { tail -5 $(ENGINE_BAD_DIR)/$(1)/break.log; exit 1; }
	@BUILD_DIR=$(ENGINE_BAD_DIR)/$(1) CHECK_DB=$(ENGINE_BAD_DIR)/$(1)/bad.odb CHECK_SDC="$(ENGINE_CHECK_SDC)" \
	    $(EXPECT_FAILURE) $(1) $(ENGINE_BAD_DIR)/$(1)/check.log "^FAIL $(2) " $(ENGINE_CHECK_RUN)
endef

$(foreach entry,$(ENGINE_BAD_SDC),$(eval $(call engine_bad_sdc,$(call case_name,$(entry)),$(call case_item,$(entry)))))
$(foreach entry,$(ENGINE_BAD_DB),$(eval $(call engine_bad_db,$(call case_name,$(entry)),$(call case_item,$(entry)))))

ENGINE_BAD_CASES := $(foreach entry,$(ENGINE_BAD_SDC) $(ENGINE_BAD_DB),engine-check-bad-$(call case_name,$(entry)))

.PHONY: engine-check engine-check-bad $(ENGINE_BAD_CASES)
engine-check: $(bp_engine_DIR)/check_setup.pass
engine-check-bad: $(ENGINE_BAD_CASES)

include flow/top.mk
include checks/checks.mk
include flow/ci.mk
include flow/handoff.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Both levels from their sources to GDS, the engine's ECO included, then the
# sign-off command on each level and every own check with its bad input.
# The engine is signed off as soon as its layout is built, and the top once
# its own is; a level whose layout did not build is not signed off, and the
# target says so. The own checks run in any case, and the target fails if
# any step failed.
FINAL_DBS := $(bp_engine_DIR)/7_finish.odb $(TOP_DIR)/7_finish.odb

.PHONY: signoff signoff-checks
signoff:
	@status=0; \
	if $(MAKE) engine-finish engine-abstract; then \
	    signoff run signoff/bp_engine.toml || status=1; \
	    if $(MAKE) top-finish; then \
	        signoff run signoff/bp_top.toml || status=1; \
	    else \
	        echo "signoff: the layout of bp_top did not build; bp_top is not signed off"; status=1; \
	    fi; \
	else \
	    echo "signoff: the layout of bp_engine did not build; neither level is signed off"; status=1; \
	fi; \
	$(MAKE) -k signoff-checks || status=1; \
	exit $$status

signoff-checks: VT_SHARE_DBS = $(FINAL_DBS)
signoff-checks: check-fourstate check-latency check-floorplan-engine check-floorplan-top check-scan-shift check-scan-shift-top \
                check-vt-share check-flat-timing checks-bad check-scan-shift-top-bad check-vt-share-bad \
                check-flat-timing-bad engine-check-bad
