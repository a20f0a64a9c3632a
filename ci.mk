# ==============================================================================
# ci.mk : continuous integration targets
# ==============================================================================

.PHONY: ci ci-function-lane ci-function-top ci-configs ci-flow-lane ci-equivalence-lane ci-early-lane ci-early-top

CI_DIR := $(BUILD)/ci

# ------------------------------------------------------------------------------
# Lock, design files, benches, coverage and mutants
# ------------------------------------------------------------------------------

# Release 3.0's lane and top carry the current design: lock, design,
# benches, coverage and mutants run on its copy of the sources, whose bench
# runs at the grade's clocks. The RTL and benches of releases 1.0 to 2.0
# are frozen, and make signoff-earlier runs all of their checks.
ci-function-lane: grade-sources
	signoff run signoff/redshank_lane_3_0.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/lane_function -j $(THREADS)

ci-function-top: grade-sources
	signoff run signoff/redshank_3_0.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/top_function -j $(THREADS)

# Every release's configurations are read here.
ci-configs:
	for config in redshank_lane redshank redshank_eco redshank_lane_1_2 redshank_1_2 redshank_lane_1_3 redshank_1_3 \
		redshank_lane_2_0 redshank_2_0 redshank_lane_3_0 redshank_3_0; do signoff validate signoff/$$config.toml || exit 1; done

# ------------------------------------------------------------------------------
# Release 3.0's lane through global placement
# ------------------------------------------------------------------------------

# The floorplan check and the proof of the placed netlist run in release
# 3.0's make, on its lane.
ci-flow-lane: grade-sources
	$(call grade_make,ci-flow)

ci-equivalence-lane: grade-sources
	$(call grade_make,ci-equivalence,EQ_LANE_DIR=$(realpath $(BUILD))/eq_lane_grade EQ_CASE_DIR=$(realpath $(BUILD))/eq_lane_grade_case)

# ------------------------------------------------------------------------------
# Constraints and taps before routing
# ------------------------------------------------------------------------------

# The lane is judged on the DEF that CI placed.
ci-early-lane: grade-place-lane
	signoff run signoff/redshank_lane_3_0.toml --early $(GRADE_LANE_DIR)/def/3_3_place_gp.def \
		--out $(CI_DIR)/lane_early -j $(THREADS)

# CI does not place the top, so the top is judged on its synthesized
# netlist, with the lane as a black box that has no views yet.
ci-early-top: grade-synth-top
	signoff run signoff/redshank_3_0.toml --early $(GRADE_TOP_DIR)/synth/redshank.v -D lane=$(CI_DIR)/no_lane_views \
		--out $(CI_DIR)/top_early -j $(THREADS)

# ------------------------------------------------------------------------------
# All steps, with a tally
# ------------------------------------------------------------------------------

ci:
	scripts/ci.sh
