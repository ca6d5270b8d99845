# REVISION 1 EQUIVALENCE FOOTPRINT
# The compact netlist against the revision 1 netlist, and the frozen
# synthesis netlist against the patched one, registers paired by name. Each
# pair runs twice: a points sweep, which decides every compare point and
# ends with exit 2 and the list of those that differ, and a plain run, which
# gives a witness for the points that it reaches. The sweep's list, held to
# eco/meco/footprint.txt, is the footprint; the plain run must name no other
# point.
MECO_DIR ?= $(BUILD)/meco
MECO_CHECKS_DIR ?= $(MECO_DIR)_checks
# The ECO stage's own target builds build/meco; a mock given as MECO_DIR is
# taken as it stands.
MECO_PREREQ ?= $(if $(filter $(abspath $(BUILD)/meco),$(abspath $(MECO_DIR))),meco-final)
MECO_FOOTPRINT := eco/meco/footprint.txt
MECO_FOOTPRINT_DIR = $(MECO_CHECKS_DIR)/footprint
MECO_EQ_JOB := tools/meco_footprint.yaml

# $(call meco_footprint_run,FOLDER,GOLDEN,CANDIDATE,NAME,LIBRARIES)
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the resolved folder with its inputs one level down.
define meco_footprint_run
	@rm -rf $1 && mkdir -p $1/in
	@test -s $2 -a -s $3 || { echo "meco footprint: $4: no netlist $2 or $3"; exit 1; }
	@perl -0777 -pe '$(EQ_STRIP)' $2 > $1/in/golden.v
	@perl -0777 -pe '$(EQ_STRIP)' $3 > $1/in/candidate.v
	@for run in sweep witness; do \
	  sed -e "s|@TOP@|$(TOP)|g" -e "s|@CONSTANTS@|$(EQ_CONSTANTS)|" -e "s|@RUN@|$$run|g" \
	      -e "s|@LIBERTY@|$$(printf "'%s', " $5 | sed 's/, $$//')|" $(MECO_EQ_JOB) > $1/$$run.yaml; \
	done
	@echo 'search: points' >> $1/sweep.yaml
	@cd $$(realpath $1) && for run in sweep witness; do \
	  status=0; eqcheck --config $$run.yaml > $$run.out 2>&1 || status=$$?; echo $$status > $$run.exit; \
	done
	@status=0; $(PYTHON) tools/meco_footprint.py --name $4 --expected $(MECO_FOOTPRINT) --points-out $1/points.txt \
		--sweep $1/sweep.json --sweep-exit $$(cat $1/sweep.exit) \
		--witness $1/witness.json --witness-exit $$(cat $1/witness.exit) > $1/footprint.log || status=$$?; \
	cat $1/footprint.log; \
	if [ $$status -eq 2 ]; then grep -h 'Verdict' $1/sweep.out $1/witness.out; fi; \
	exit $$status
endef

# $(call meco_footprint_refusal,CASE,CANDIDATE,FAULT)
define meco_footprint_refusal
	@status=0; $(MAKE) --no-print-directory meco-footprint-case MECO_CASE_DIR=$(MECO_FOOTPRINT_DIR)/$1 \
		MECO_CASE_NETLIST=$2 > $(MECO_FOOTPRINT_DIR)/$1.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "meco-footprint-fails: $1 was accepted"; cat $(MECO_FOOTPRINT_DIR)/$1.log; exit 1; fi; \
	if ! grep -q '^MECO FOOTPRINT FAIL: $1: [0-9]* faults' $(MECO_FOOTPRINT_DIR)/$1.log \
	   || ! grep -qF '  fault: $3' $(MECO_FOOTPRINT_DIR)/$1.log; then \
	  echo "meco-footprint-fails: $1 failed for another reason"; cat $(MECO_FOOTPRINT_DIR)/$1.log; exit 1; \
	fi
	@echo "$1: $$(grep '^MECO FOOTPRINT FAIL' $(MECO_FOOTPRINT_DIR)/$1.log)"; grep '^  fault' $(MECO_FOOTPRINT_DIR)/$1.log
endef

# $(call meco_footprint_pass,CASE,CANDIDATE): a netlist whose footprint must pass
define meco_footprint_pass
	@$(MAKE) --no-print-directory meco-footprint-case MECO_CASE_DIR=$(MECO_FOOTPRINT_DIR)/$1 \
		MECO_CASE_NETLIST=$2 > $(MECO_FOOTPRINT_DIR)/$1.log 2>&1 \
		|| { echo "$1: the footprint refused it"; cat $(MECO_FOOTPRINT_DIR)/$1.log; exit 1; }
	@echo "$1: $$(grep '^MECO FOOTPRINT PASS' $(MECO_FOOTPRINT_DIR)/$1.log)"
endef

.PHONY: meco-footprint meco-footprint-case

meco-footprint: $(MECO_PREREQ)
	$(call meco_footprint_run,$(MECO_FOOTPRINT_DIR)/netlist,$(PNR_COMPACT_DIR)/final.v,$(MECO_DIR)/final.v,netlist,$(ECO_EQ_LIBS))
	$(call meco_footprint_run,$(MECO_FOOTPRINT_DIR)/synthesis,$(SYNTH_DIR)/$(TOP).v,$(MECO_DIR)/synth/$(TOP).v,synthesis,$(SYNTH_LIBS))
	@cmp -s $(MECO_FOOTPRINT_DIR)/netlist/points.txt $(MECO_FOOTPRINT_DIR)/synthesis/points.txt \
		|| { echo "meco-footprint: the netlist and synthesis footprints differ"; \
		     diff $(MECO_FOOTPRINT_DIR)/netlist/points.txt $(MECO_FOOTPRINT_DIR)/synthesis/points.txt; exit 1; }
	@echo "meco-footprint: both footprints are the $$(wc -l < $(MECO_FOOTPRINT_DIR)/netlist/points.txt) registers of $(MECO_FOOTPRINT)"

# One netlist against the compact netlist, for the written cases
meco-footprint-case:
	$(call meco_footprint_run,$(MECO_CASE_DIR),$(PNR_COMPACT_DIR)/final.v,$(MECO_CASE_NETLIST),$(notdir $(MECO_CASE_DIR)),$(ECO_EQ_LIBS))
