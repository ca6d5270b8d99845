# POWER TABLE
# Power of the compact derivative's sign-off run by class, unit and register
# group, from its instance table and the clock traced through the routed netlist.
POWER_RUN ?= $(BUILD)/signoff/$(TOP)_compact
POWER_NETLIST ?= $(BUILD)/compact/final.v
POWER_DIR ?= $(BUILD)/compact/power
POWER_LIBERTY := $(PDK)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PNR_SRAMS:%=$(PDK)/sg13g2_sram/lib/%_typ_1p20V_25C.lib)
POWER_TABLE = $(PYTHON) scripts/power_table.py --netlist $(POWER_NETLIST) $(POWER_LIBERTY:%=--liberty %)

.PHONY: power-table-compact power-table-compact-fails

# The netlist and table are read as they stand, so that a report never starts
# a layout or sign-off run.
power-table-compact:
	@mkdir -p $(POWER_DIR)
	$(POWER_TABLE) --instances $(POWER_RUN)/power/instances.tsv --out $(POWER_DIR)

# A table with a short line, and one with an instance that the netlist lacks,
# must both be refused.
power-table-compact-fails:
	@mkdir -p $(POWER_DIR)/bad
	@if $(POWER_TABLE) --instances tests/cases/power_instances_unparsed.tsv --out $(POWER_DIR)/bad \
	    > $(POWER_DIR)/bad.log 2>&1; then \
	  echo "power-table-compact-fails: tests/cases/power_instances_unparsed.tsv was accepted"; exit 1; fi
	@grep -q 'power_instances_unparsed.tsv:4: unparsed line' $(POWER_DIR)/bad.log \
		|| { echo "power-table-compact-fails: the script stopped for another reason"; cat $(POWER_DIR)/bad.log; exit 1; }
	@cat $(POWER_DIR)/bad.log
	@if $(POWER_TABLE) --instances tests/cases/power_instances_unknown.tsv --out $(POWER_DIR)/bad \
	    > $(POWER_DIR)/bad.log 2>&1; then \
	  echo "power-table-compact-fails: tests/cases/power_instances_unknown.tsv was accepted"; exit 1; fi
	@grep -q 'u_staging.hold_buffer (sg13g2_buf_4) of the table is not in the netlist' $(POWER_DIR)/bad.log \
		|| { echo "power-table-compact-fails: the script stopped for another reason"; cat $(POWER_DIR)/bad.log; exit 1; }
	@cat $(POWER_DIR)/bad.log
	@echo "power-table-compact-fails: both tables refused as expected"
