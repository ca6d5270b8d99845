# SCAN SHIFT
PYTHON ?= python3
SCAN_NETLIST ?= $(BUILD)/pnr/ci/placed.v
SCAN_STITCH_LOG ?= $(BUILD)/pnr/ci/logs/5_global.log
SCAN_DIR ?= $(BUILD)/scan
SCAN_LIBERTY := $(PDK)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_SRAM_MODELS := $(PDK)/sg13g2_sram/verilog
SCAN_BAD_CASE := tests/cases/scan_enable_low.txt
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --stitch-log $(SCAN_STITCH_LOG) \
	--liberty $(SCAN_LIBERTY) --sram-models $(SCAN_SRAM_MODELS) --jobs $(JOBS)

.PHONY: scan-shift scan-shift-fails

scan-shift: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)
	$(SCAN_SHIFT) --work $(SCAN_DIR)/netlist

# A flop of chain 3 whose scan enable is tied low must break that chain alone.
scan-shift-fails: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)
	@status=0; $(SCAN_SHIFT) --case $(SCAN_BAD_CASE) --work $(SCAN_DIR)/bad > $(SCAN_DIR)/bad.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "scan-shift-fails: $(SCAN_BAD_CASE) was accepted"; exit 1; fi; \
	if [ $$status -ne 1 ] || ! grep -q '^SCAN SHIFT FAIL: 1 of 8 chains' $(SCAN_DIR)/bad.log \
	   || ! grep -q '^chain 3 cycle' $(SCAN_DIR)/bad.log; then \
	  echo "scan-shift-fails: the check failed for another reason"; tail -n 30 $(SCAN_DIR)/bad.log; exit 1; \
	fi
	@grep -E '^edit|^chain 3 cycle|^ +3 |^SCAN SHIFT' $(SCAN_DIR)/bad.log
	@echo "scan-shift-fails: refused as expected"

# SCAN SHIFT OF THE COMPACT DERIVATIVE
# The routed compact netlist, whose spare flops are named and left out.
# SCAN_NETLIST, SCAN_STITCH_LOG and SCAN_DIR given to make replace the
# defaults below.
scan_given = $(if $(filter command line environment,$(origin $1)),$($1),$2)
SCAN_COMPACT_NETLIST := $(call scan_given,SCAN_NETLIST,$(BUILD)/compact/final.v)
SCAN_COMPACT_STITCH_LOG := $(call scan_given,SCAN_STITCH_LOG,$(BUILD)/compact/logs/5_global.log)
SCAN_COMPACT_DIR := $(call scan_given,SCAN_DIR,$(BUILD)/scan_compact)

.PHONY: scan-shift-compact

scan-shift-compact: $(SCAN_COMPACT_NETLIST)
	@mkdir -p $(SCAN_COMPACT_DIR)
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_COMPACT_NETLIST) --stitch-log $(SCAN_COMPACT_STITCH_LOG) \
		--liberty $(SCAN_LIBERTY) --sram-models $(SCAN_SRAM_MODELS) --jobs $(JOBS) --work $(SCAN_COMPACT_DIR)/netlist

# ECO CHANGE COUNT
# The ECO against the signed-off base: cells changed over all rounds, SRAM
# placement, power grid and clock tree.
ECO_BASE_DEF ?= $(BUILD)/pnr/final.def
ECO_DEF ?= $(BUILD)/eco/final.def
ECO_ROUND_DEFS ?= $(shell ls -v $(BUILD)/eco/round*/final.def 2>/dev/null)
ECO_LIMIT ?= 4.0
ECO_CHANGES_DIR := $(BUILD)/eco_changes
ECO_CASE_BASE := tests/cases/eco_base.def
ECO_CHANGES = $(PYTHON) scripts/eco_changes.py --limit $(ECO_LIMIT)

.PHONY: eco-changes eco-changes-fails

eco-changes:
	@mkdir -p $(ECO_CHANGES_DIR)
	$(ECO_CHANGES) --base $(ECO_BASE_DEF) --eco $(ECO_DEF) $(if $(ECO_ROUND_DEFS),--rounds $(ECO_ROUND_DEFS)) \
		--changes-out $(ECO_CHANGES_DIR)/changes.tsv

# $(call eco_case,NAME,EXIT STATUS,LAST LINE,ECO DEF[,ROUND DEFS])
define eco_case
	@status=0; $(ECO_CHANGES) --base $(ECO_CASE_BASE) --eco $4 $(if $5,--rounds $5) \
		> $(ECO_CHANGES_DIR)/$1.log 2>&1 || status=$$?; \
	if [ $$status -ne $2 ] || ! tail -n 1 $(ECO_CHANGES_DIR)/$1.log | grep -q '^$3'; then \
	  echo "eco-changes-fails: $1 gave exit $$status, expected $2 and '$3'"; cat $(ECO_CHANGES_DIR)/$1.log; exit 1; \
	fi; \
	echo "$1: exit $$status, $$(tail -n 1 $(ECO_CHANGES_DIR)/$1.log)"
endef

# Each bad case must be refused for its own reason alone. The base against
# itself and a single resize must pass, so that a check which refuses
# everything is caught too.
eco-changes-fails:
	@mkdir -p $(ECO_CHANGES_DIR)
	$(call eco_case,unchanged,0,ECO CHANGES PASS$$,$(ECO_CASE_BASE))
	$(call eco_case,one_resize,0,ECO CHANGES PASS$$,tests/cases/eco_one_resize.def)
	$(call eco_case,five_percent,1,ECO CHANGES FAIL: change count 2 (5.00%) above the 4.0% limit$$,tests/cases/eco_five_percent.def)
	$(call eco_case,rounds,1,ECO CHANGES FAIL: change count 2 (5.00%) above the 4.0% limit$$,tests/cases/eco_one_resize.def,tests/cases/eco_round1.def tests/cases/eco_one_resize.def)
	$(call eco_case,sram_moved,1,ECO CHANGES FAIL: SRAM placement changed$$,tests/cases/eco_sram_moved.def)
	$(call eco_case,grid_wire_removed,1,ECO CHANGES FAIL: power grid changed$$,tests/cases/eco_grid_wire_removed.def)
	$(call eco_case,clock_resized,1,ECO CHANGES FAIL: clock tree changed$$,tests/cases/eco_clock_resized.def)
	$(call eco_case,clock_sinks,1,ECO CHANGES FAIL: clock tree changed$$,tests/cases/eco_clock_sinks.def)
	$(call eco_case,unparsed_line,2,ECO CHANGES FAIL: cannot run: .*eco_unparsed_line.def:54: COMPONENTS: unparsed line,tests/cases/eco_unparsed_line.def)
	$(call eco_case,missing_file,2,ECO CHANGES FAIL: cannot run: .*eco_missing.def: No such file,tests/cases/eco_missing.def)
	@echo "eco-changes-fails: every case gave its expected result"

# ENDPOINTS BY CLASS
# Endpoints of a sign-off run by class and every SRAM read capture path, for
# the record of an ECO round: ENDPOINTS_RUN is the run of the round's start,
# ENDPOINTS_AFTER that of its database, ENDPOINTS_OWN the round's own setup
# list of its database.
ENDPOINTS_RUN ?= $(BUILD)/signoff/eco130-01
ENDPOINTS_AFTER ?=
ENDPOINTS_OWN ?=
ENDPOINTS_DIR ?= $(BUILD)/endpoints
ENDPOINTS_CASE := tests/cases/endpoints
ENDPOINTS = $(PYTHON) scripts/eco_endpoints.py

.PHONY: eco-endpoints eco-endpoints-fails

eco-endpoints:
	@mkdir -p $(ENDPOINTS_DIR)
	$(ENDPOINTS) $(ENDPOINTS_RUN) $(if $(ENDPOINTS_AFTER),--after $(ENDPOINTS_AFTER)) \
		$(if $(ENDPOINTS_OWN),--own $(ENDPOINTS_OWN)) --captures $(ENDPOINTS_DIR)/captures.tsv | tee $(ENDPOINTS_DIR)/summary.tsv

# The written run must be read, and a slack line with a field missing, a run
# without its shift mode or a round's endpoint that the run does not time must
# stop the script.
eco-endpoints-fails:
	@rm -rf $(ENDPOINTS_DIR)/cases
	@mkdir -p $(ENDPOINTS_DIR)/cases
	@$(ENDPOINTS) $(ENDPOINTS_CASE) > $(ENDPOINTS_DIR)/cases/good.log 2>&1 \
		|| { echo "eco-endpoints-fails: $(ENDPOINTS_CASE) was refused"; cat $(ENDPOINTS_DIR)/cases/good.log; exit 1; }
	@grep -q '^func	setup	slow_1p08V_125C	logic	2	1	' $(ENDPOINTS_DIR)/cases/good.log \
		|| { echo "eco-endpoints-fails: $(ENDPOINTS_CASE) read wrongly"; cat $(ENDPOINTS_DIR)/cases/good.log; exit 1; }
	@cp -r $(ENDPOINTS_CASE) $(ENDPOINTS_DIR)/cases/unparsed
	@printf 'slack\tmax\tsetup\t0\t0.100000\tu_staging.drop_room$$_DFF_PN1_/D\n' \
		>> $(ENDPOINTS_DIR)/cases/unparsed/timing/func/slow_1p08V_125C/sta.tsv
	@cp -r $(ENDPOINTS_CASE) $(ENDPOINTS_DIR)/cases/no_shift
	@rm -r $(ENDPOINTS_DIR)/cases/no_shift/timing/shift
	@printf '0.150000\tu_staging.drop_room$$_DFF_PN1_/D\tu_reorder.drop_slot[4]$$_DFFE_PN0P_/Q\n' \
		> $(ENDPOINTS_DIR)/cases/own_untimed.tsv
	@for case in unparsed no_shift own_untimed; do \
	  status=0; run=$(ENDPOINTS_DIR)/cases/$$case; \
	  if [ $$case = own_untimed ]; then run="$(ENDPOINTS_CASE) --after $(ENDPOINTS_CASE) --own $$run.tsv"; fi; \
	  $(ENDPOINTS) $$run > $(ENDPOINTS_DIR)/cases/$$case.log 2>&1 || status=$$?; \
	  if [ $$status -ne 2 ] || ! grep -q '^ENDPOINTS FAIL: cannot run' $(ENDPOINTS_DIR)/cases/$$case.log; then \
	    echo "eco-endpoints-fails: $$case gave exit $$status"; cat $(ENDPOINTS_DIR)/cases/$$case.log; exit 1; \
	  fi; \
	  echo "$$case: exit $$status, $$(grep '^ENDPOINTS FAIL' $(ENDPOINTS_DIR)/cases/$$case.log)"; \
	done
	@echo "eco-endpoints-fails: the written run was read and the three spoilt inputs were refused"
