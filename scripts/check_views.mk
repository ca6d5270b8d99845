# HAND-OFF VIEWS CHECK
# Each view is read back and held to its database, the Liberty models by the
# port slacks of a wrapper at each corner.
VIEWS_CHECK_JOBS ?= 4
VIEWS_BAD_CASE := tests/cases/views_bad_edits.txt
VIEWS_CHECK = $(PYTHON) scripts/check_views.py --top $(TOP) --sdc constraints/$(TOP).sdc \
	--settings flow/settings.tcl --pin-order flow/pin_order.tcl \
	--tech-lef $(FLOORPLAN_PLATFORM)/lef/sg13g2_tech.lef --cell-lef $(FLOORPLAN_PLATFORM)/lef/sg13g2_stdcell.lef \
	--platform $(FLOORPLAN_PLATFORM) --pdk $(PDK) --openroad $(OPENROAD) --jobs $(VIEWS_CHECK_JOBS)

# $(call views_check_args,DATABASE,NAME,PERIOD,SPEF)
views_check_args = --name $2 --views $(VIEWS_DIR)/$2 --def $1/final.def --gds $1/final.gds \
	--parasitics $4 --period $3

.PHONY: check-views check-views-eco check-views-eco130 check-views-compact check-views-fails

check-views: views-base
	$(VIEWS_CHECK) $(call views_check_args,$(VIEWS_BASE_DB),$(VIEWS_BASE_NAME),$(VIEWS_BASE_PERIOD),$(VIEWS_BASE_SPEF)) \
		--work $(VIEWS_DIR)/check/$(VIEWS_BASE_NAME)

check-views-eco: views-eco
	$(VIEWS_CHECK) $(call views_check_args,$(VIEWS_ECO_DB),$(VIEWS_ECO_NAME),$(VIEWS_ECO_PERIOD),$(VIEWS_ECO_SPEF)) \
		--work $(VIEWS_DIR)/check/$(VIEWS_ECO_NAME)

check-views-eco130: views-eco130
	$(VIEWS_CHECK) $(call views_check_args,$(VIEWS_ECO130_DB),$(VIEWS_ECO130_NAME),$(VIEWS_ECO130_PERIOD),$(VIEWS_ECO130_SPEF)) \
		$(VIEWS_ECO130_FUNC_SDC:%=--func-sdc %) --work $(VIEWS_DIR)/check/$(VIEWS_ECO130_NAME)

check-views-compact: views-compact
	$(VIEWS_CHECK) $(call views_check_args,$(VIEWS_COMPACT_DB),$(VIEWS_COMPACT_NAME),$(VIEWS_COMPACT_PERIOD),$(VIEWS_COMPACT_SPEF)) \
		--work $(VIEWS_DIR)/check/$(VIEWS_COMPACT_NAME)

# A LEF with a moved pin, a pin table out of order, a fast corner timed with
# the slow model and an SDC that sources a file must each be refused.
check-views-fails: views-base
	@mkdir -p $(VIEWS_DIR)/check
	@status=0; $(VIEWS_CHECK) $(call views_check_args,$(VIEWS_BASE_DB),$(VIEWS_BASE_NAME),$(VIEWS_BASE_PERIOD),$(VIEWS_BASE_SPEF)) \
		--work $(VIEWS_DIR)/check/bad --case $(VIEWS_BAD_CASE) > $(VIEWS_DIR)/check/bad.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "check-views-fails: $(VIEWS_BAD_CASE) was accepted"; exit 1; fi; \
	if [ $$status -ne 1 ]; then echo "check-views-fails: the check failed for another reason"; tail -n 30 $(VIEWS_DIR)/check/bad.log; exit 1; fi; \
	for section in lef pins 'liberty fast_1p32V_m40C' sdc; do \
	  grep -q "^FAIL $$section:" $(VIEWS_DIR)/check/bad.log \
	    || { echo "check-views-fails: no refusal in $$section"; tail -n 30 $(VIEWS_DIR)/check/bad.log; exit 1; }; \
	done
	@grep -A2 -E '^(case|FAIL)' $(VIEWS_DIR)/check/bad.log
	@echo "check-views-fails: refused as expected"
