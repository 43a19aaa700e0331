# ============================================================================
# handoff.mk    Hand-off views of both levels for chip integration
# ============================================================================

# The views are built from the finished databases of both levels and the
# engine's abstract. HANDOFF_ENGINE, HANDOFF_TOP and HANDOFF_ABSTRACT may be
# pointed at other folders on make's command line, whose files are then
# taken as they are.
HANDOFF_DIR      ?= $(BUILD)/handoff
HANDOFF_ENGINE   ?= $(ENGINE_DIR)
HANDOFF_TOP      ?= $(TOP_DIR)
HANDOFF_ABSTRACT ?= $(ABSTRACT_DIR)
HANDOFF_CORNERS  := slow fast typical
HANDOFF_MODES    := func shift

# The run that made the top's database, named in the pin order table
HANDOFF_RUN      ?=

HANDOFF_OPENROAD  = $(OPENROAD) -no_init -no_splash -exit
HANDOFF_SDC_TOOLS = flow/platform.tcl flow/handoff/write_sdc.tcl /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------

# $(1) level, $(2) folder of its finished database, $(3) hash and timing
# models of the engine's abstract, which the top reads. GDS, netlist and
# parasitics are the flow's own. The kit's extraction rules hold one corner,
# so every corner's SPEF is that one extraction.
define handoff_views

$(HANDOFF_DIR)/$(1)/copy.hash: $(2)/7_finish.hash FORCE
	$$(call write_hash,$$<)

$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_DIR)/$(1)/copy.hash $(2)/7_finish.odb
	cp $(2)/7_finish.gds $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_DIR)/$(1)/copy.hash $(2)/7_finish.odb
	cp $(2)/7_finish.v $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(HANDOFF_DIR)/$(1)/copy.hash $(2)/7_finish.odb
	cp $(2)/7_finish.spef $$@

# Each mode's constraints are written out resolved, so that they no longer
# source the sign-off command's script.
$(HANDOFF_DIR)/$(1)/sdc.hash: $(2)/7_finish.hash $(firstword $(3)) FORCE
	$$(call write_hash,$(HANDOFF_SDC_TOOLS) $(foreach mode,$(HANDOFF_MODES),constraints/$(1)_$(mode).sdc) $(2)/7_finish.hash $(firstword $(3)))

$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: LEVEL := $(1)
$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: STAGE = sdc_$$*
$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(HANDOFF_DIR)/$(1)/sdc.hash $(2)/7_finish.odb $(wordlist 2,3,$(3))
	$$(call run_stage,env MODE=$$* LEVEL_DB=$(2)/7_finish.odb LEVEL_SPEF=$(2)/7_finish.spef \
	    ENGINE_LIB_DIR=$(HANDOFF_ABSTRACT) SDC_OUT=$$@ $(HANDOFF_OPENROAD) flow/handoff/write_sdc.tcl)

$(1)_HANDOFF := $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib $(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc)

endef

HANDOFF_ENGINE_MODELS := $(HANDOFF_ABSTRACT)/abstract.hash $(HANDOFF_ABSTRACT)/bp_engine_slow.lib $(HANDOFF_ABSTRACT)/bp_engine_fast.lib

$(eval $(call handoff_views,bp_engine,$(HANDOFF_ENGINE),))
$(eval $(call handoff_views,bp_top,$(HANDOFF_TOP),$(HANDOFF_ENGINE_MODELS)))

# ----------------------------------------------------------------------------
# Engine abstract
# ----------------------------------------------------------------------------

# The engine's LEF and timing models are those of its abstract rules.
$(HANDOFF_DIR)/bp_engine/bp_engine_%.lib: $(HANDOFF_ABSTRACT)/bp_engine_%.lib
	cp $< $@

$(HANDOFF_DIR)/bp_engine/bp_engine.lef: $(HANDOFF_ABSTRACT)/bp_engine.lef
	cp $< $@

# ----------------------------------------------------------------------------
# Top abstract
# ----------------------------------------------------------------------------

# Chip integration places the strip as a block, so the top gets a LEF and a
# timing model of each corner, written from the finished top as the engine's
# are. Each corner reads the engine's model of that corner.
$(HANDOFF_DIR)/bp_top/abstract.hash: $(HANDOFF_TOP)/7_finish.hash $(HANDOFF_ABSTRACT)/abstract.hash FORCE
	$(call write_hash,flow/platform.tcl flow/top/bp_top.cfg flow/handoff/top_abstract.tcl constraints/bp_top_func.sdc \
	    /opt/signoff/sdc.tcl $(HANDOFF_TOP)/7_finish.hash $(HANDOFF_ABSTRACT)/abstract.hash)

# One session for each corner, and the slow one also writes the LEF.
$(HANDOFF_DIR)/bp_top/bp_top_%.lib: LEVEL := bp_top
$(HANDOFF_DIR)/bp_top/bp_top_%.lib: STAGE = abstract_$*
$(HANDOFF_DIR)/bp_top/bp_top_%.lib: $(HANDOFF_DIR)/bp_top/abstract.hash $(HANDOFF_TOP)/7_finish.odb $(HANDOFF_ABSTRACT)/bp_engine_%.lib
	$(call run_stage,env CORNER=$* TOP_DB=$(HANDOFF_TOP)/7_finish.odb TOP_SPEF=$(HANDOFF_TOP)/7_finish.spef \
	    ENGINE_LIB=$(HANDOFF_ABSTRACT)/bp_engine_$*.lib $(HANDOFF_OPENROAD) flow/handoff/top_abstract.tcl)

$(HANDOFF_DIR)/bp_top/bp_top.lef: $(HANDOFF_DIR)/bp_top/bp_top_slow.lib
	@test -f $@

# ----------------------------------------------------------------------------
# West-edge pin order
# ----------------------------------------------------------------------------

# Pins are placed at the floorplan and do not move after it.
PIN_ORDER_DB  ?= $(HANDOFF_TOP)/2_floorplan.odb
PIN_ORDER_RUN  = env PIN_DB=$(PIN_ORDER_DB) PIN_RUN=$(HANDOFF_RUN) $(HANDOFF_OPENROAD) flow/handoff/pin_order.tcl

$(HANDOFF_DIR)/bp_top/pins.hash: $(HANDOFF_TOP)/2_floorplan.hash FORCE
	$(call write_hash,flow/handoff/pin_order.tcl $<)

$(HANDOFF_DIR)/bp_top/pin_order.rst: LEVEL := bp_top
$(HANDOFF_DIR)/bp_top/pin_order.rst: STAGE := pin_order
$(HANDOFF_DIR)/bp_top/pin_order.rst: $(HANDOFF_DIR)/bp_top/pins.hash $(PIN_ORDER_DB)
	$(call run_stage,env PIN_TABLE=$@ $(PIN_ORDER_RUN))

# The table in the integration notes is rewritten only on request, with
# the run that it comes from.
.PHONY: pin-order-doc
pin-order-doc: $(PIN_ORDER_DB)
	@test -n "$(HANDOFF_RUN)" || { echo "name the run of $(PIN_ORDER_DB) with HANDOFF_RUN="; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/bp_top/logs
	env PIN_TABLE=$(HANDOFF_DIR)/bp_top/pin_order.rst PIN_DOC=doc/integration.rst $(PIN_ORDER_RUN) \
	    > $(HANDOFF_DIR)/bp_top/logs/pin_order_doc.log 2>&1 || { tail -20 $(HANDOFF_DIR)/bp_top/logs/pin_order_doc.log; exit 1; }
	@tail -1 $(HANDOFF_DIR)/bp_top/logs/pin_order_doc.log

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

HANDOFF_VIEWS := $(bp_engine_HANDOFF) $(bp_top_HANDOFF) $(HANDOFF_DIR)/bp_top/pin_order.rst

# The list of every view with its SHA-256 goes with them.
$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_VIEWS)
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$^) > $(@F)

.PHONY: handoff
handoff: $(HANDOFF_DIR)/SHA256SUMS
