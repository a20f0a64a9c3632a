# ==============================================================================
# power_proof.mk : release 2.0 lane RTL proved against release 1.3
# ==============================================================================

.PHONY: power-rtl-proof power-rtl-proof-case

# Release 2.0's lane is proved equal to release 1.3's register by register,
# on a copy of its sources in which the new clock gates are load enables.
# Variables are recursive, so the fragment can be read before the Makefile.
PROOF_TESTS   = $(REPO)/tests/equivalence/release_2_0
PROOF_DIR     = $(BUILD)/power_proof
PROOF_THREADS = 4
PROOF_WALL    = 900
PROOF_CASE    = $(REPO)/tests/cases/equivalence/upper_enable_no_restart.patch

# ------------------------------------------------------------------------------
# Job folder: $(call proof_job,DIR,CASE_PATCH)
# ------------------------------------------------------------------------------

define proof_job
	rm -rf $(1)
	mkdir -p $(1)/gate
	cp -r $(POWER_SRC)/rtl $(1)/gate/
	$(if $(2),patch -p1 -d $(1)/gate --no-backup-if-mismatch < $(2))
	tclsh $(PROOF_TESTS)/gate_to_enable.tcl $(1)/gate/rtl/lane/split_accumulator.sv $(1)/gate/rtl/lane/split_accumulator.sv
	sed -e '/^\s*$$/d' -e 's|^|$(METAL_SRC)/|' $(METAL_SRC)/rtl/lane.f > $(1)/gold.f
	sed -e '/^\s*$$/d' -e 's|^|$(1)/gate/|' $(1)/gate/rtl/lane.f > $(1)/gate.f
	sed -e 's|@CELLS@|$(PLATFORM_DIR)/lib/NLDM|' $(PROOF_TESTS)/lane.eqy > $(1)/lane.eqy
endef

# The wall limit ends the whole job, and its exit code then fails the
# verdict. The job runs a make of its own, which must not take this make's
# flags or job slots.
define proof_run
	cd $(1) && { start=$$(date +%s); env -u MAKEFLAGS -u MFLAGS timeout $(PROOF_WALL) \
		eqy -f -j $(PROOF_THREADS) -d job lane.eqy > eqy.log 2>&1; \
		echo $$? > job.rc; echo "job $(notdir $(1)): $$(( $$(date +%s) - start )) s wall, exit $$(cat job.rc)"; }
endef

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

# The top's own sources are compared as text, since the patch leaves them.
power-rtl-proof: metal-sources power-sources
	diff -r $(METAL_SRC)/rtl/top $(POWER_SRC)/rtl/top
	diff -r $(METAL_SRC)/rtl/common $(POWER_SRC)/rtl/common
	diff $(METAL_SRC)/rtl/top.f $(POWER_SRC)/rtl/top.f
	$(call proof_job,$(PROOF_DIR)/proof)
	$(call proof_run,$(PROOF_DIR)/proof)
	tclsh $(PROOF_TESTS)/register_clocks.tcl $(addprefix $(PROOF_DIR)/proof/job/,gold.il gate.il matched.ids)
	tclsh $(PROOF_TESTS)/proof_result.tcl proof $(PROOF_DIR)/proof/job $$(cat $(PROOF_DIR)/proof/job.rc)

# ------------------------------------------------------------------------------
# Failing case
# ------------------------------------------------------------------------------

# Only the upper segment totals may differ, and no partition may be left
# undecided.
power-rtl-proof-case: metal-sources power-sources
	$(call proof_job,$(PROOF_DIR)/case,$(PROOF_CASE))
	$(call proof_run,$(PROOF_DIR)/case)
	tclsh $(PROOF_TESTS)/proof_result.tcl case $(PROOF_DIR)/case/job $$(cat $(PROOF_DIR)/case/job.rc) \
		'\.g_segment\.[12]\.total$$'

# ------------------------------------------------------------------------------
# Release 2.0's synthesis against release 1.3's RTL
# ------------------------------------------------------------------------------

# The lane netlist that release 2.0's layout starts from, clock gates and
# all, is proved equal to a reference written from release 1.3's RTL with
# the test inputs held at 0. The prover takes no path through a symbolic
# link, and its inputs lie one folder below its own.
RELEASE_PROOF_DIR  = $(realpath $(BUILD))/power_proof/release
RELEASE_CASE_DIR   = $(realpath $(BUILD))/power_proof/release_case

.PHONY: power-release-proof power-release-proof-case

# $(call release_job,DIR,NETLIST,STAGES)
define release_job
	rm -rf $(1)
	mkdir -p $(1)/inputs
	cd $(METAL_SRC) && $(call eq_reference,redshank_lane,rtl/lane.f,,$(1)/inputs/reference.v)
	cp $(2) $(1)/inputs/lane.v
	cp -r $(3) $(1)/inputs/stages
endef

power-release-proof: metal-sources power-synth-lane
	$(call release_job,$(RELEASE_PROOF_DIR),$(POWER_LANE_DIR)/synth/redshank_lane.v,$(POWER_LANE_DIR)/synth/stages)
	$(call eq_job,$(EQ_LANE_JOB),$(RELEASE_PROOF_DIR),$(EQ_PROOF_WALL))
	$(call eq_prove,$(RELEASE_PROOF_DIR))

# The proof must find the difference in a synthesis of release 2.0 whose
# upper segments ignore a clear or reset.
power-release-proof-case: metal-sources power-sources
	rm -rf $(RELEASE_CASE_DIR)
	mkdir -p $(RELEASE_CASE_DIR)/source $(RELEASE_CASE_DIR)/synth
	cp -r $(POWER_SRC)/rtl $(RELEASE_CASE_DIR)/source/
	patch -p1 -d $(RELEASE_CASE_DIR)/source --no-backup-if-mismatch < $(PROOF_CASE)
	cd $(RELEASE_CASE_DIR)/source && $(call synthesize,redshank_lane,rtl/lane.f,$(REPO)/$(LANE_SDC),$(RELEASE_CASE_DIR)/synth)
	$(call release_job,$(RELEASE_CASE_DIR)/job,$(RELEASE_CASE_DIR)/synth/redshank_lane.v,$(RELEASE_CASE_DIR)/synth/stages)
	$(call eq_job,$(EQ_LANE_JOB),$(RELEASE_CASE_DIR)/job,$(EQ_CASE_WALL))
	$(call eq_refute,$(RELEASE_CASE_DIR)/job)
	@echo "the release proof rejects upper segments that ignore a clear or reset"
