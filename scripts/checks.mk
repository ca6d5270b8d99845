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
