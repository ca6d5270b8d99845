# FLOORPLAN BUDGET
# Cell density and global-route overflow of the compact derivative's areas,
# in die microns as the specification gives them, with a congestion map.
BUDGET_DEF ?= $(BUILD)/compact/final.def
BUDGET_CONGESTION ?= $(BUILD)/compact/reports/8_groute.congestion.rpt
BUDGET_DIR ?= $(BUILD)/compact/budget
BUDGET_LEFS := $(PNR_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach master,$(PNR_SRAMS),$(call pnr_view,$(master),lef))
BUDGET_AREAS := band=10.08,11.34,1799.04,497.86 field=1799.04,307.81,2499.84,1083.76 \
	pair_lower_west=30.24,729.20,814.72,807.82 pair_lower_east=994.56,729.20,1779.04,807.82 \
	pair_upper_west=30.24,1273.52,814.72,1352.14 pair_upper_east=994.56,1273.52,1779.04,1352.14 \
	spine=814.72,517.86,994.56,1563.48 cp_passage=1813.92,11.34,2499.84,48.04 \
	stripe_channel=1799.04,1323.53,2499.84,1443.96
BUDGET = $(PYTHON) scripts/floorplan_budget.py $(BUDGET_LEFS:%=--lef %) $(BUDGET_AREAS:%=--area %)

.PHONY: floorplan-budget floorplan-budget-fails

floorplan-budget: $(BUDGET_DEF) $(BUDGET_CONGESTION)
	@mkdir -p $(BUDGET_DIR)
	$(BUDGET) --def $(BUDGET_DEF) --congestion $(BUDGET_CONGESTION) --png $(BUDGET_DIR)/congestion.png \
		| tee $(BUDGET_DIR)/budget.txt

# A congestion report with a line of unknown form must stop the script.
floorplan-budget-fails: $(BUDGET_DEF)
	@mkdir -p $(BUDGET_DIR)
	@if $(BUDGET) --def $(BUDGET_DEF) --congestion tests/cases/congestion_unparsed.rpt > $(BUDGET_DIR)/bad.log 2>&1; then \
	  echo "floorplan-budget-fails: tests/cases/congestion_unparsed.rpt was accepted"; exit 1; fi
	@grep -q 'congestion_unparsed.rpt:5: unparsed line' $(BUDGET_DIR)/bad.log \
		|| { echo "floorplan-budget-fails: the script stopped for another reason"; cat $(BUDGET_DIR)/bad.log; exit 1; }
	@cat $(BUDGET_DIR)/bad.log
	@echo "floorplan-budget-fails: refused as expected"

# FLOW AGAINST SIGN-OFF
# The flow's own worst setup endpoints of the compact database, with its own
# extraction, held to the sign-off run of the same database.
FLOW_ENDS_RUN ?= $(BUILD)/signoff/$(TOP)_compact
FLOW_ENDS_COUNT ?= 100

.PHONY: flow-endpoints-compact

flow-endpoints-compact: $(PNR_COMPACT_DIR)/final.def $(PNR_COMPACT_DIR)/final.spef
	@mkdir -p $(BUDGET_DIR)
	cp $(PNR_COMPACT_DIR)/final.spef $(BUDGET_DIR)/flow.spef
	FLOW_DIR=$(CURDIR)/flow/compact PDK=$(PDK) PLATFORM_DIR=$(PNR_PLATFORM) RESULTS_DIR=$(abspath $(BUDGET_DIR)) \
	REPORTS_DIR=$(abspath $(BUDGET_DIR)) SDC_FILE=$(abspath constraints/$(TOP).sdc) \
	ENDPOINTS_DEF=$(abspath $(PNR_COMPACT_DIR)/final.def) ENDPOINTS_SPEF=$(abspath $(BUDGET_DIR))/flow.spef \
	ENDPOINTS_COUNT=$(FLOW_ENDS_COUNT) ENDPOINTS_OUT=$(abspath $(BUDGET_DIR))/flow.setup.tsv \
	$(OPENROAD) -no_splash -exit scripts/flow_endpoints.tcl > $(BUDGET_DIR)/flow_endpoints.log 2>&1 \
		|| { tail -n 20 $(BUDGET_DIR)/flow_endpoints.log; exit 1; }
	@tail -n 1 $(BUDGET_DIR)/flow_endpoints.log
	$(PYTHON) scripts/eco_endpoints.py $(FLOW_ENDS_RUN) --after $(FLOW_ENDS_RUN) --own $(BUDGET_DIR)/flow.setup.tsv \
		| tee $(BUDGET_DIR)/flow_against_signoff.txt
