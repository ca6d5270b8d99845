# LOW-POWER EQUIVALENCE
# Revision 1's synthesis netlist is the golden and the stepping's is the
# candidate, registers paired. Each clock gate that the stepping adds is read
# as the enable of the flops behind it, and lp-gate-model proves that reading
# on the kit cell, so the full proof waits for it.
LP_EQ_DIR := $(BUILD)/lp_equiv
LP_MODEL_DIR := $(BUILD)/lp_gate_model
LP_EQ_JOB := tools/lp_equiv.yaml
LP_EQ_CHECK := tools/lp_equiv.py
LP_EQ_GOLDEN = $(MECO_SYNTH_DIR)/$(TOP).v
LP_EQ_CANDIDATE = $(LP_SYNTH_DIR)/$(TOP).v
LP_GATE_CELL := sg13g2_slgcp_1
LP_GATE_WRAPPER := rtl/spe_clock_gate.v

# $(call lp_equiv_run,FOLDER,GOLDEN,CANDIDATE)
# Both netlists lose the scan outputs, which the synthesis ties off. The
# checker refuses paths through links and inputs in its working folder, so it
# runs in the resolved folder with its inputs one level down. Its exit code is
# kept for the report check.
define lp_equiv_run
	rm -rf $1 && mkdir -p $1/in
	test -s $2 -a -s $3 || { echo "lp-equiv: no netlist $2 or $3"; exit 1; }
	perl -0777 -pe '$(EQ_STRIP)' $2 > $1/in/golden.v
	perl -0777 -pe '$(EQ_STRIP)' $3 > $1/in/candidate.v
	! grep -q 'output.*\b$(EQ_SCAN_OUTPUT)\b' $1/in/golden.v $1/in/candidate.v
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@CONSTANTS@|$(EQ_CONSTANTS)|" \
		-e "s|@LIBERTY@|$$(printf "'%s', " $(SYNTH_LIBS) | sed 's/, $$//')|" $(LP_EQ_JOB) > $1/job.yaml
	cd $$(realpath $1) && { status=0; eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; echo $$status > eqcheck.exit; }
	grep -h 'Verdict' $1/eqcheck.out || tail -n 20 $1/eqcheck.out
endef

.PHONY: lp-equiv lp-equiv-inputs lp-equiv-fails lp-gate-model lp-gate-model-inputs lp-gate-model-fails
lp-equiv: $(LP_EQ_DIR)/proved.sha256

# A pass is kept only for these contents
$(LP_EQ_DIR)/inputs.sha256: lp-equiv-inputs meco-synth lp-synth
	@mkdir -p $(@D)
	@{ echo "$(TOP) $(LP_EQ_GOLDEN) $(LP_EQ_CANDIDATE) $(EQ_CONSTANTS)"; eqcheck --version; \
	   sha256sum $(LP_EQ_GOLDEN) $(LP_EQ_CANDIDATE) $(LP_EQ_JOB) $(LP_EQ_CHECK) $(SYNTH_LIBS); } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# The gate model covers the wrapper of rtl/, so the stepping must keep it as it is
$(LP_EQ_DIR)/proved.sha256: $(LP_EQ_DIR)/inputs.sha256 $(LP_MODEL_DIR)/proved.sha256
	rm -f $@
	cmp $(LP_GATE_WRAPPER) $(LP_RTL_DIR)/$(notdir $(LP_GATE_WRAPPER))
	$(call lp_equiv_run,$(LP_EQ_DIR)/proof,$(LP_EQ_GOLDEN),$(LP_EQ_CANDIDATE))
	$(PYTHON) $(LP_EQ_CHECK) proof --name lp-equiv --report $(LP_EQ_DIR)/proof/report.json \
		--exit $$(cat $(LP_EQ_DIR)/proof/eqcheck.exit) --golden $(LP_EQ_DIR)/proof/in/golden.v \
		--candidate $(LP_EQ_DIR)/proof/in/candidate.v --gate-cell $(LP_GATE_CELL) --constants "$(subst : ,=,$(EQ_CONSTANTS))"
	cp $< $@

# GATE CELL MODEL
# A register behind spe_clock_gate against the same register with a plain
# enable on the free-running clock. The gate is taken as a cell, so its latch
# comes from the Liberty, and the registers are free because that latch has no
# partner in the golden.
LP_MODEL_CASES := tests/cases/lp_gate_model
LP_MODEL_JOB := tools/lp_gate_model.yaml
LP_MODEL_LIB = $(firstword $(SYNTH_LIBS))
LP_MODEL_LEFS = $(filter $(PDK)/sg13g2_stdcell/%,$(SYNTH_LEFS))

# $(call lp_model_run,FOLDER,GOLDEN_SOURCES,CANDIDATE_SOURCES,CONSTANTS)
define lp_model_run
	rm -rf $1 && mkdir -p $1/in
	gatesyn ref --top lp_gate_model --lib $(LP_MODEL_LIB) --findings $1/in/golden.findings -o $1/in/golden.v $2 \
		> $1/reference.log 2>&1 || { cat $1/reference.log; exit 1; }
	gatesyn --top lp_gate_model --lib $(LP_MODEL_LIB) $(addprefix --lef ,$(LP_MODEL_LEFS)) --threads 4 \
		--same-polarity --reset rst_n -o $1/in/candidate.v $3 > $1/synth.log 2>&1 || { cat $1/synth.log; exit 1; }
	sed -e "s|@CONSTANTS@|$4|" -e "s|@LIBERTY@|'$(LP_MODEL_LIB)'|" $(LP_MODEL_JOB) > $1/job.yaml
	cd $$(realpath $1) && { status=0; eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$$?; echo $$status > eqcheck.exit; }
	grep -h 'Verdict' $1/eqcheck.out || tail -n 20 $1/eqcheck.out
endef

# $(call lp_model_check,FOLDER,CONSTANTS)
lp_model_check = $(PYTHON) $(LP_EQ_CHECK) model --name lp-gate-model/$(notdir $1) --report $1/report.json \
	--exit $$(cat $1/eqcheck.exit) --candidate $1/in/candidate.v --gate-cell $(LP_GATE_CELL) --constants "$2"

lp-gate-model: $(LP_MODEL_DIR)/proved.sha256

$(LP_MODEL_DIR)/inputs.sha256: lp-gate-model-inputs
	@mkdir -p $(@D)
	@{ gatesyn --version; eqcheck --version; \
	   sha256sum $(LP_MODEL_CASES)/gated.v $(LP_MODEL_CASES)/enabled.v $(LP_GATE_WRAPPER) $(LP_MODEL_JOB) \
		$(LP_EQ_CHECK) $(LP_MODEL_LIB) $(LP_MODEL_LEFS); } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# Test enable free, then held low as in the full proof
$(LP_MODEL_DIR)/proved.sha256: $(LP_MODEL_DIR)/inputs.sha256
	rm -f $@
	$(call lp_model_run,$(LP_MODEL_DIR)/free,$(LP_MODEL_CASES)/enabled.v,$(LP_MODEL_CASES)/gated.v $(LP_GATE_WRAPPER),)
	$(call lp_model_check,$(LP_MODEL_DIR)/free,)
	$(call lp_model_run,$(LP_MODEL_DIR)/held,$(LP_MODEL_CASES)/enabled.v,$(LP_MODEL_CASES)/gated.v $(LP_GATE_WRAPPER),test_enable: 0)
	$(call lp_model_check,$(LP_MODEL_DIR)/held,test_enable=0)
	cp $< $@

# A clock gated by a plain AND, and a plain enable without the test enable,
# must both be refused with the test enable free
lp-gate-model-fails:
	$(call lp_model_run,$(LP_MODEL_DIR)/fails/without_latch,$(LP_MODEL_CASES)/enabled.v,$(LP_MODEL_CASES)/gated_without_latch.v,)
	$(PYTHON) $(LP_EQ_CHECK) refusal --name lp-gate-model-fails/without_latch --report $(LP_MODEL_DIR)/fails/without_latch/report.json \
		--exit $$(cat $(LP_MODEL_DIR)/fails/without_latch/eqcheck.exit) --registers 'state\['
	$(call lp_model_run,$(LP_MODEL_DIR)/fails/without_test,$(LP_MODEL_CASES)/enabled_without_test.v,$(LP_MODEL_CASES)/gated.v $(LP_GATE_WRAPPER),)
	$(PYTHON) $(LP_EQ_CHECK) refusal --name lp-gate-model-fails/without_test --report $(LP_MODEL_DIR)/fails/without_test/report.json \
		--exit $$(cat $(LP_MODEL_DIR)/fails/without_test/eqcheck.exit) --registers 'state\['

# FLUSH LEFT OUT OF THE SLOT-STATE GATES
# The stepping's RTL with the written bad patch on top, synthesized by the same
# script. The proof must end with exit 1 and name slot-state registers alone.
LP_FAIL_DIR := $(BUILD)/lp_equiv_fails
LP_FAIL_PATCH := tests/cases/lp_flush_dropped.patch
LP_FAIL_RTL = $(LP_RTL:$(LP_RTL_DIR)/%=$(LP_FAIL_DIR)/source/rtl/%)

lp-equiv-fails: meco-synth lp-synth
	$(call meco_patch,$(LP_FAIL_PATCH),$(LP_FAIL_DIR)/source,rtl,$(LP_RTL))
	rm -rf $(LP_FAIL_DIR)/synth && mkdir -p $(LP_FAIL_DIR)/synth
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(LP_FAIL_DIR)/synth SYNTH_SDC=$(SYNTH_SDC) SYNTH_RTL="$(LP_FAIL_RTL)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	gatesyn --run-record $(LP_FAIL_DIR)/synth/run.json $(SYNTH_SCRIPT) > $(LP_FAIL_DIR)/synth/synth.log 2>&1 \
		|| { tail -n 40 $(LP_FAIL_DIR)/synth/synth.log; exit 1; }
	$(call lp_equiv_run,$(LP_FAIL_DIR)/proof,$(LP_EQ_GOLDEN),$(LP_FAIL_DIR)/synth/$(TOP).v)
	$(PYTHON) $(LP_EQ_CHECK) refusal --name lp-equiv-fails --report $(LP_FAIL_DIR)/proof/report.json \
		--exit $$(cat $(LP_FAIL_DIR)/proof/eqcheck.exit) --registers 'u_staging\.state_(low|high)\['
