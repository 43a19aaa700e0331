# ============================================================================
# top.mk    Top level and engine abstract targets
# ============================================================================

TOP_DIR        := $(BUILD)/bp_top
ENGINE_DIR     := $(BUILD)/bp_engine
ABSTRACT_DIR   := $(ENGINE_DIR)/abstract
ENGINE_CORNERS := slow fast typical

# The top reads the engine through its abstract views. Both may be pointed
# elsewhere on make's command line.
export ENGINE_LEF      ?= $(ABSTRACT_DIR)/bp_engine.lef
export ENGINE_LIB_SLOW ?= $(ABSTRACT_DIR)/bp_engine_slow.lib
export ENGINE_LIB_FAST ?= $(ABSTRACT_DIR)/bp_engine_fast.lib
export ENGINE_GDS      ?= $(ENGINE_DIR)/7_finish.gds

TOP_SHARED := flow/platform.tcl flow/top/bp_top.cfg flow/top/top_common.tcl

# ----------------------------------------------------------------------------
# Engine abstract
# ----------------------------------------------------------------------------

# $(1) folder, $(2) engine stage. The hand-off views come from the finished
# engine; CI's early run of the top reads views of the placed one.
define abstract_rules

$(1)/abstract.hash: $(ENGINE_DIR)/$(2).hash FORCE
	$$(call write_hash,flow/platform.tcl flow/bp_engine.cfg flow/engine_abstract.tcl constraints/bp_engine_func.sdc $$<)

# One session for each corner; the slow one also writes the LEF.
$(1)/bp_engine_%.lib: LEVEL := bp_engine
$(1)/bp_engine_%.lib: STAGE = abstract_$$*
$(1)/bp_engine_%.lib: $(1)/abstract.hash $(ENGINE_DIR)/$(2).odb
	$$(call run_stage,env CORNER=$$* ABSTRACT_STAGE=$(2) $(OPENROAD) -no_init -no_splash -exit flow/engine_abstract.tcl)

$(1)/bp_engine.lef: $(1)/bp_engine_slow.lib
	@test -f $$@

endef

PLACED_ABSTRACT_DIR := $(ENGINE_DIR)/abstract_place

$(eval $(call abstract_rules,$(ABSTRACT_DIR),7_finish))
$(eval $(call abstract_rules,$(PLACED_ABSTRACT_DIR),4_place))

# ----------------------------------------------------------------------------
# Top stages
# ----------------------------------------------------------------------------

$(TOP_DIR)/1_synth.hash: FORCE
	$(call write_hash,flow/platform.tcl flow/top/bp_top.cfg flow/top/1_synth.tcl $(wildcard rtl/*.sv))

$(TOP_DIR)/1_synth.v: LEVEL := bp_top
$(TOP_DIR)/1_synth.v: STAGE := 1_synth
$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.hash
	$(call run_stage,$(YOSYS) -c flow/top/1_synth.tcl)

# The engine's outline, pins and obstructions are fixed at its floorplan, so
# the LEF of its placed and finished views is the same file. It is stamped
# by content alone, and the top can be placed from the placed views while
# the engine routes.
$(TOP_DIR)/2_floorplan.hash: $(TOP_DIR)/1_synth.hash $(ENGINE_LEF) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(TOP_SHARED) flow/top/2_floorplan.tcl $<; sha256sum < $(ENGINE_LEF); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_DIR)/2_floorplan.odb: LEVEL := bp_top
$(TOP_DIR)/2_floorplan.odb: STAGE := 2_floorplan
$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.hash $(TOP_DIR)/1_synth.v
	$(call run_stage,$(OPENROAD) -no_init -no_splash -exit flow/top/2_floorplan.tcl)

$(TOP_DIR)/3_pdn.hash: $(TOP_DIR)/2_floorplan.hash FORCE
	$(call write_hash,$(TOP_SHARED) flow/top/3_pdn.tcl $<)

$(TOP_DIR)/3_pdn.odb: LEVEL := bp_top
$(TOP_DIR)/3_pdn.odb: STAGE := 3_pdn
$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/3_pdn.hash $(TOP_DIR)/2_floorplan.odb
	$(call run_stage,$(OPENROAD) -no_init -no_splash -exit flow/top/3_pdn.tcl)

# Placement reads the engine's slow view but is not redone when only its
# figures move: the clock tree stage and every later one are, and they
# repair against the current views.
$(TOP_DIR)/4_place.hash: $(TOP_DIR)/3_pdn.hash FORCE | $(ENGINE_LIB_SLOW)
	$(call write_hash,$(TOP_SHARED) flow/top/4_place.tcl flow/scan_chains.tcl flow/picture.tcl constraints/bp_top_func.sdc $<)

$(TOP_DIR)/4_place.odb: LEVEL := bp_top
$(TOP_DIR)/4_place.odb: STAGE := 4_place
$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4_place.hash $(TOP_DIR)/3_pdn.odb
	$(call run_stage,$(OPENROAD) -no_init -no_splash -exit flow/top/4_place.tcl)

$(TOP_DIR)/5_cts.hash: $(TOP_DIR)/4_place.hash $(ENGINE_LIB_FAST) FORCE
	$(call write_hash,$(TOP_SHARED) flow/top/top_reports.tcl flow/top/5_cts.tcl constraints/bp_top_func.sdc $(ENGINE_LIB_SLOW) $(ENGINE_LIB_FAST) $<)

$(TOP_DIR)/5_cts.odb: LEVEL := bp_top
$(TOP_DIR)/5_cts.odb: STAGE := 5_cts
$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/5_cts.hash $(TOP_DIR)/4_place.odb
	$(call run_stage,$(OPENROAD) -no_init -no_splash -exit flow/top/5_cts.tcl)

$(TOP_DIR)/6_route.hash: $(TOP_DIR)/5_cts.hash FORCE
	$(call write_hash,$(TOP_SHARED) flow/top/top_reports.tcl flow/top/hold_mend.tcl flow/top/6_route.tcl $<)

$(TOP_DIR)/6_route.odb: LEVEL := bp_top
$(TOP_DIR)/6_route.odb: STAGE := 6_route
$(TOP_DIR)/6_route.odb: $(TOP_DIR)/6_route.hash $(TOP_DIR)/5_cts.odb
	$(call run_stage,$(OPENROAD) -no_init -no_splash -exit flow/top/6_route.tcl)

$(TOP_DIR)/6_eco.hash: $(TOP_DIR)/6_route.hash FORCE
	$(call write_hash,$(TOP_SHARED) flow/top/top_reports.tcl flow/top/hold_mend.tcl flow/top/6_eco.tcl flow/extract.tcl $<)

$(TOP_DIR)/6_eco.odb: LEVEL := bp_top
$(TOP_DIR)/6_eco.odb: STAGE := 6_eco
$(TOP_DIR)/6_eco.odb: $(TOP_DIR)/6_eco.hash $(TOP_DIR)/6_route.odb
	$(call run_stage,$(OPENROAD) -no_init -no_splash -exit flow/top/6_eco.tcl)

$(TOP_DIR)/6_trim.hash: $(TOP_DIR)/6_eco.hash FORCE
	$(call write_hash,$(TOP_SHARED) flow/top/top_reports.tcl flow/top/6_trim.tcl flow/extract.tcl $<)

$(TOP_DIR)/6_trim.odb: LEVEL := bp_top
$(TOP_DIR)/6_trim.odb: STAGE := 6_trim
$(TOP_DIR)/6_trim.odb: $(TOP_DIR)/6_trim.hash $(TOP_DIR)/6_eco.odb
	$(call run_stage,$(OPENROAD) -no_init -no_splash -exit flow/top/6_trim.tcl)

$(TOP_DIR)/6_mend.hash: $(TOP_DIR)/6_trim.hash FORCE
	$(call write_hash,$(TOP_SHARED) flow/top/top_reports.tcl flow/top/6_mend.tcl flow/top/clock_slew.tcl flow/extract.tcl $<)

$(TOP_DIR)/6_mend.odb: LEVEL := bp_top
$(TOP_DIR)/6_mend.odb: STAGE := 6_mend
$(TOP_DIR)/6_mend.odb: $(TOP_DIR)/6_mend.hash $(TOP_DIR)/6_trim.odb
	$(call run_stage,$(OPENROAD) -no_init -no_splash -exit flow/top/6_mend.tcl)

$(TOP_DIR)/6_tune.hash: $(TOP_DIR)/6_mend.hash FORCE
	$(call write_hash,$(TOP_SHARED) flow/top/top_reports.tcl flow/top/6_tune.tcl flow/extract.tcl $<)

$(TOP_DIR)/6_tune.odb: LEVEL := bp_top
$(TOP_DIR)/6_tune.odb: STAGE := 6_tune
$(TOP_DIR)/6_tune.odb: $(TOP_DIR)/6_tune.hash $(TOP_DIR)/6_mend.odb
	$(call run_stage,$(OPENROAD) -no_init -no_splash -exit flow/top/6_tune.tcl)

$(TOP_DIR)/7_finish.hash: $(TOP_DIR)/6_tune.hash $(ENGINE_GDS) FORCE
	$(call write_hash,$(TOP_SHARED) flow/top/top_reports.tcl flow/top/7_finish.tcl flow/top/stream_gds.py flow/picture.tcl $(ENGINE_GDS) $<)

$(TOP_DIR)/7_finish.odb: LEVEL := bp_top
$(TOP_DIR)/7_finish.odb: STAGE := 7_finish
$(TOP_DIR)/7_finish.odb: $(TOP_DIR)/7_finish.hash $(TOP_DIR)/6_tune.odb
	$(call run_stage,$(OPENROAD) -no_init -no_splash -exit flow/top/7_finish.tcl)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: engine-abstract engine-abstract-placed top-synth top-floorplan top-pdn top-place top-cts top-route top-eco top-trim top-mend top-tune top-finish top-clean
engine-abstract: $(foreach corner,$(ENGINE_CORNERS),$(ABSTRACT_DIR)/bp_engine_$(corner).lib)
engine-abstract-placed: $(foreach corner,$(ENGINE_CORNERS),$(PLACED_ABSTRACT_DIR)/bp_engine_$(corner).lib)
top-synth:       $(TOP_DIR)/1_synth.v
top-floorplan:   $(TOP_DIR)/2_floorplan.odb
top-pdn:         $(TOP_DIR)/3_pdn.odb
top-place:       $(TOP_DIR)/4_place.odb
top-cts:         $(TOP_DIR)/5_cts.odb
top-route:       $(TOP_DIR)/6_route.odb
top-eco:         $(TOP_DIR)/6_eco.odb
top-trim:        $(TOP_DIR)/6_trim.odb
top-mend:        $(TOP_DIR)/6_mend.odb
top-tune:        $(TOP_DIR)/6_tune.odb
top-finish:      $(TOP_DIR)/7_finish.odb

top-clean:
	rm -rf $(TOP_DIR)

$(ENGINE_DIR)/7_finish.gds: $(ENGINE_DIR)/7_finish.odb
	@test -f $@

# ----------------------------------------------------------------------------
# Clock study
# ----------------------------------------------------------------------------

# Read-only studies of the clock tree stage's and the finished database,
# and of the flat layout that the sign-off runs leave (FLAT_ENGINE and FLAT_TOP, as for
# check-flat-timing); neither is a stage or a check, and neither writes a
# database. runs/top_route_9.rst, section 13, gives their findings.
STUDY_DIR := $(TOP_DIR)/study

.PHONY: top-clock-study
top-clock-study: $(TOP_DIR)/5_cts.odb $(TOP_DIR)/7_finish.odb $(ENGINE_LIB_SLOW)
	@mkdir -p $(STUDY_DIR)
	BUILD_DIR=$(TOP_DIR) $(OPENROAD) -no_init -no_splash -exit flow/top/study/reset_loads.tcl \
	  > $(STUDY_DIR)/reset_loads.log 2>&1
	LEVEL=bp_top BUILD_DIR=$(TOP_DIR) $(OPENROAD) -no_init -no_splash -exit flow/top/study/trunk_whatif.tcl \
	  > $(STUDY_DIR)/trunk_whatif.log 2>&1
	MODE=func CORNER=slow FLAT_OUT=$(STUDY_DIR)/flat SDC_DIR=constraints \
	  ENGINE_NETLIST=$(FLAT_ENGINE)/layout/final.v ENGINE_SPEF=$(FLAT_ENGINE)/parasitics/SS.spef \
	  TOP_NETLIST=$(FLAT_TOP)/layout/final.v TOP_SPEF=$(FLAT_TOP)/parasitics/SS.spef \
	  sta -no_splash -exit flow/top/study/rst_n_path.tcl > $(STUDY_DIR)/rst_n_path.log 2>&1
	@grep -A30 "^== " $(STUDY_DIR)/trunk_whatif.log | grep -E "^==|trunk_5 |branch_5 |clk pin" 
