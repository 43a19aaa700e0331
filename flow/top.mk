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

TOP_SHARED := flow/platform.tcl flow/top/bp_top.cfg flow/top/top_common.tcl

# ----------------------------------------------------------------------------
# Engine abstract
# ----------------------------------------------------------------------------

$(ABSTRACT_DIR)/abstract.hash: $(ENGINE_DIR)/4_place.hash FORCE
	$(call write_hash,flow/platform.tcl flow/bp_engine.cfg flow/engine_abstract.tcl constraints/bp_engine_func.sdc $<)

# One session for each corner; the slow one also writes the LEF.
$(ABSTRACT_DIR)/bp_engine_%.lib: LEVEL := bp_engine
$(ABSTRACT_DIR)/bp_engine_%.lib: STAGE = abstract_$*
$(ABSTRACT_DIR)/bp_engine_%.lib: $(ABSTRACT_DIR)/abstract.hash $(ENGINE_DIR)/4_place.odb
	$(call run_stage,env CORNER=$* $(OPENROAD) -no_init -no_splash -exit flow/engine_abstract.tcl)

$(ABSTRACT_DIR)/bp_engine.lef: $(ABSTRACT_DIR)/bp_engine_slow.lib
	@test -f $@

# ----------------------------------------------------------------------------
# Top stages
# ----------------------------------------------------------------------------

$(TOP_DIR)/1_synth.hash: FORCE
	$(call write_hash,flow/platform.tcl flow/top/bp_top.cfg flow/top/1_synth.tcl $(wildcard rtl/*.sv))

$(TOP_DIR)/1_synth.v: LEVEL := bp_top
$(TOP_DIR)/1_synth.v: STAGE := 1_synth
$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.hash
	$(call run_stage,$(YOSYS) -c flow/top/1_synth.tcl)

$(TOP_DIR)/2_floorplan.hash: $(TOP_DIR)/1_synth.hash $(ENGINE_LEF) FORCE
	$(call write_hash,$(TOP_SHARED) flow/top/2_floorplan.tcl $(ENGINE_LEF) $<)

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

$(TOP_DIR)/4_place.hash: $(TOP_DIR)/3_pdn.hash $(ENGINE_LIB_SLOW) FORCE
	$(call write_hash,$(TOP_SHARED) flow/top/4_place.tcl flow/scan_chains.tcl flow/picture.tcl constraints/bp_top_func.sdc $(ENGINE_LIB_SLOW) $<)

$(TOP_DIR)/4_place.odb: LEVEL := bp_top
$(TOP_DIR)/4_place.odb: STAGE := 4_place
$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4_place.hash $(TOP_DIR)/3_pdn.odb
	$(call run_stage,$(OPENROAD) -no_init -no_splash -exit flow/top/4_place.tcl)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: engine-abstract top-synth top-floorplan top-pdn top-place top-clean
engine-abstract: $(foreach corner,$(ENGINE_CORNERS),$(ABSTRACT_DIR)/bp_engine_$(corner).lib)
top-synth:       $(TOP_DIR)/1_synth.v
top-floorplan:   $(TOP_DIR)/2_floorplan.odb
top-pdn:         $(TOP_DIR)/3_pdn.odb
top-place:       $(TOP_DIR)/4_place.odb

top-clean:
	rm -rf $(TOP_DIR)
