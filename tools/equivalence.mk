# ==============================================================================
# equivalence.mk : equivalence proof commands
# ==============================================================================

EQ_EXE         = eqcheck
EQ_THREADS     = 4
EQ_LANE_JOB    = $(REPO)/tools/eqcheck_lane.yaml

# The proof and the failing case together stay within twelve minutes of CI.
# On release 2.0's placed lane the case found its difference in 65 s on a
# loaded machine and ran out of 150 s on one with twice the load, so it
# has 300 s.
EQ_PROOF_WALL  = 420
EQ_CASE_WALL   = 300

# Slow corner, as in synthesis. Only the cell functions matter here.
EQ_LIBERTY     = $(foreach vt,R L SL,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
                 AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                 OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                 SEQ_$(vt)VT_SS_nldm_220123.lib))

eq_comma := ,
eq_empty :=
eq_space := $(eq_empty) $(eq_empty)

# ------------------------------------------------------------------------------
# Reference: $(call eq_reference,TOP,FILE_LIST,REMOVED_PORTS,OUT_V)
# ------------------------------------------------------------------------------

# One flat module of word-level cells, written from the RTL without
# optimization. Ports that only the layout drives are left out.
eq_reference = $(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(EQ_LIBERTY)) \
	$(addprefix --remove-port ,$(3)) --findings $(4).findings -o $(4) -f $(2) \
	> $(4).log 2>&1

# ------------------------------------------------------------------------------
# Job file: $(call eq_job,TEMPLATE,WORK_DIR,WALL_S)
# ------------------------------------------------------------------------------

eq_job = sed -e 's|@LIBERTY@|$(subst $(eq_space),$(eq_comma) ,$(strip $(EQ_LIBERTY)))|' \
	-e 's|@THREADS@|$(EQ_THREADS)|' -e 's|@BUDGET@|$(3)|' $(1) > $(2)/job.yaml

# ------------------------------------------------------------------------------
# Proof: $(call eq_prove,WORK_DIR)
# ------------------------------------------------------------------------------

# The prover refuses paths through symbolic links and inputs in its own
# folder, so WORK_DIR is a resolved path and the inputs lie in WORK_DIR/inputs.
# Only exit 0 passes. Exit 2 (no answer, or the wall budget spent) fails too.
eq_prove = cd $(1) && { $(EQ_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h 'Verdict' run.log; \
	test $$status -eq 0 || { tail -n 20 run.log; echo "no proof in $(1), exit $$status"; exit 1; }; }

# ------------------------------------------------------------------------------
# Failing case: $(call eq_refute,WORK_DIR)
# ------------------------------------------------------------------------------

# Passes only on exit 1, a difference found. No answer or a refused input
# shows nothing about the check, so it fails like a proof.
eq_refute = cd $(1) && { $(EQ_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h 'Verdict' run.log; \
	test $$status -eq 1 || { tail -n 20 run.log; echo "expected a difference in $(1), got exit $$status"; exit 1; }; }
