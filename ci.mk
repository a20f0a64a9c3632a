# ==============================================================================
# ci.mk : continuous integration targets
# ==============================================================================

.PHONY: ci ci-function-lane-1-3 ci-function-top-1-3 ci-configs
.PHONY: ci-early-lane ci-early-top

CI_DIR := $(BUILD)/ci

# ------------------------------------------------------------------------------
# Lock, design files, benches, coverage and mutants
# ------------------------------------------------------------------------------

# Release 1.3's lane and top carry the current function: lock, design,
# benches, coverage and mutants run on the patched copy of the sources.
# The RTL and benches of releases 1.0 and 1.1 are frozen, and make
# signoff-earlier runs all of their checks.
ci-function-lane-1-3: metal-sources
	signoff run signoff/redshank_lane_1_3.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/lane_1_3_function -j $(THREADS)

ci-function-top-1-3: metal-sources
	signoff run signoff/redshank_1_3.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/top_1_3_function -j $(THREADS)

# Every release's configurations are read here.
ci-configs:
	signoff validate signoff/redshank_lane.toml
	signoff validate signoff/redshank.toml
	signoff validate signoff/redshank_eco.toml
	signoff validate signoff/redshank_lane_1_2.toml
	signoff validate signoff/redshank_1_2.toml
	signoff validate signoff/redshank_lane_1_3.toml
	signoff validate signoff/redshank_1_3.toml

# ------------------------------------------------------------------------------
# Constraints and taps before routing
# ------------------------------------------------------------------------------

# The lane is judged on the DEF that CI placed.
ci-early-lane: place-lane
	signoff run signoff/redshank_lane.toml --early $(LANE_DIR)/def/3_3_place_gp.def \
		--out $(CI_DIR)/lane_early -j $(THREADS)

# CI does not place the top, so the top is judged on its synthesized
# netlist, with the lane as a black box that has no views yet.
ci-early-top: synth-top
	signoff run signoff/redshank.toml --early $(TOP_NET) -D lane=$(CI_DIR)/no_lane_views \
		--out $(CI_DIR)/top_early -j $(THREADS)

# ------------------------------------------------------------------------------
# All steps, with a tally
# ------------------------------------------------------------------------------

ci:
	scripts/ci.sh
