# ============================================================================
# ci.mk    Continuous-integration targets
# ============================================================================

CI_DIR := $(BUILD)/ci

# Cores of each sign-off run. The bench runs beside the engine's placement,
# which keeps about two cores busy, and the two early runs share the machine
# with the checks once the engine is placed.
CI_BENCH_CORES ?= 12
CI_EARLY_CORES ?= 6

.PHONY: ci ci-bench ci-bench-engine ci-early ci-early-engine ci-early-top ci-checks

# $(1) command of the sign-off run. Its time goes into the logs beside the
# flow stages' times.
define ci_signoff
	@mkdir -p $(CI_DIR)/logs
	@echo "$(1)"
	@start=$$(date +%s); status=0; \
	$(1) || status=$$?; \
	echo "$$(( $$(date +%s) - start )) s" > $(CI_DIR)/logs/$@.time; \
	exit $$status
endef

# ----------------------------------------------------------------------------
# Bench, coverage and mutants on the RTL
# ----------------------------------------------------------------------------

CI_BENCH_CHECKS := lock,design,bench,coverage,mutants

# The bench runs at a lower priority, so that the engine's placement, which
# sets the length of the run, keeps its cores.
ci-bench:
	$(call ci_signoff,nice -n 10 signoff run signoff/bp_top.toml --only $(CI_BENCH_CHECKS) -j $(CI_BENCH_CORES) --out $(CI_DIR)/bench)

# The engine's own bench runs at its ports, and the top's bench again with
# the engine as the design. Its mutants run only in the engine's sign-off.
CI_ENGINE_BENCH_CHECKS := lock,design,bench,coverage

ci-bench-engine:
	$(call ci_signoff,nice -n 10 signoff run signoff/bp_engine.toml --only $(CI_ENGINE_BENCH_CHECKS) -j 2 --out $(CI_DIR)/bench_engine)

# ----------------------------------------------------------------------------
# Constraints and taps before routing
# ----------------------------------------------------------------------------

# The engine is judged on its placed database, the top on its netlist with
# the engine's views from that placement.
ci-early: ci-early-top ci-early-engine

ci-early-engine: $(bp_engine_DIR)/4_place.odb
	$(call ci_signoff,signoff run signoff/bp_engine.toml --early $< -j $(CI_EARLY_CORES) --out $(CI_DIR)/early_engine)

ci-early-top: engine-abstract-placed top-synth
	$(call ci_signoff,signoff run signoff/bp_top.toml -D engine=$(PLACED_ABSTRACT_DIR) --early $(TOP_DIR)/1_synth.v \
	  -j $(CI_EARLY_CORES) --out $(CI_DIR)/early_top)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Once the engine is placed, make starts the longest jobs first: the engine
# views for the top's early run, the engine's early run, the scan shift and
# then the engine checks, each about 90 s of one core.
CI_CHECKS := check-scan-shift-bad engine-check engine-check-bad check-floorplan-engine check-floorplan-bad \
             check-vt-share check-vt-share-bad check-fourstate check-fourstate-bad check-latency

# These checks read the engine's placement from build/ and do not name it as
# a prerequisite. In a CI run make places the engine first, in the same
# session, so that each stage runs once.
ifneq ($(filter ci ci-checks,$(MAKECMDGOALS)),)
check-floorplan-engine check-scan-shift-bad check-vt-share check-vt-share-bad $(FLOORPLAN_CASES): $(ENGINE_PLACED)
endif

ci-checks: $(CI_CHECKS)

ci: ci-bench ci-bench-engine ci-early ci-checks
	@echo "CI PASS"
