# ============================================================================
# ci.mk    Continuous-integration targets
# ============================================================================

CI_DIR := $(BUILD)/ci

.PHONY: ci ci-bench ci-early ci-checks

# ----------------------------------------------------------------------------
# Bench, coverage and mutants on the RTL
# ----------------------------------------------------------------------------

ci-bench:
	signoff run signoff/bp_top.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/bench

# ----------------------------------------------------------------------------
# Constraints and taps before routing
# ----------------------------------------------------------------------------

# The engine is judged on its placed database, the top on its netlist with
# the engine's views from that placement.
ci-early: ci-engine engine-abstract-placed top-synth
	signoff run signoff/bp_engine.toml --early $(bp_engine_DIR)/4_place.odb --out $(CI_DIR)/early_engine
	signoff run signoff/bp_top.toml -D engine=$(PLACED_ABSTRACT_DIR) --early $(TOP_DIR)/1_synth.v --out $(CI_DIR)/early_top

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

ci-checks: ci-engine
	$(MAKE) check-fourstate check-floorplan-engine check-vt-share checks-bad check-vt-share-bad engine-check-bad

ci: ci-bench ci-early ci-checks
	@echo "CI PASS"
