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
$(1)_RTL    = $$(shell cat $(BUILD)/$(1)/1_synth.files 2>/dev/null || ls rtl/*.sv)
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

.PHONY: $(2)-synth $(2)-floorplan $(2)-pdn $(2)-place $(2)-clean
$(2)-synth:     $$($(1)_DIR)/1_synth.v
$(2)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$(2)-pdn:       $$($(1)_DIR)/3_pdn.odb
$(2)-place:     $$($(1)_DIR)/4_place.odb

$(2)-clean:
	rm -rf $$($(1)_DIR)

endef

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

$(eval $(call level_rules,bp_engine,engine,constraints/bp_engine_func.sdc))

include flow/top.mk
