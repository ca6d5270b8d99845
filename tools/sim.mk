# SIMULATION
SIM_TOOL ?= poppy
XCHECK_DIR ?= $(BUILD)/xcheck
XCHECK_BENCH := tests/xcheck/xcheck_tb.sv
XCHECK_BAD_CASE := tests/cases/xcheck_hd_data_always_known.txt
XCHECK_SEED ?= 1
XCHECK_MACROS = $(sort $(shell grep -ho 'RM_IHPSG13_[0-9A-Za-z_]*' $(RTL)))
XCHECK_SRAMS = $(foreach macro,$(XCHECK_MACROS),$(PDK)/sg13g2_sram/verilog/$(macro).v) \
	$(PDK)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(PDK)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
XCHECK_CELLS := $(PDK)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(PDK)/sg13g2_stdcell/verilog/sg13g2_udp.v

# The SRAM models start with unknown contents. The clock gate and the reset
# bypass mux are the kit's cell models, run without their specify blocks.
XCHECK_SIM = $(SIM_TOOL) sim -f $(XCHECK_DIR)/files.f --top xcheck_tb --seed $(XCHECK_SEED) \
	+define+FUNCTIONAL -nospecify --timescale 1ns/1ps

.PHONY: xcheck xcheck-fails xcheck-files

xcheck-files:
	@mkdir -p $(XCHECK_DIR)
	@{ printf '%s\n' $(RTL) $(XCHECK_BENCH) $(XCHECK_SRAMS); printf -- '-v %s\n' $(XCHECK_CELLS); } > $(XCHECK_DIR)/files.f

xcheck: xcheck-files
	@$(XCHECK_SIM) > $(XCHECK_DIR)/xcheck.log 2>&1 || { tail -n 30 $(XCHECK_DIR)/xcheck.log; exit 1; }
	@grep -h '^commands\|^XCHECK' $(XCHECK_DIR)/xcheck.log
	@grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log

# With hd_data named as always known the run must fail, since hd_data has no reset.
xcheck-fails: xcheck-files
	@if $(XCHECK_SIM) +always_known=$$(grep -v '^#' $(XCHECK_BAD_CASE) | xargs | tr ' ' ',') \
	    > $(XCHECK_DIR)/xcheck_bad.log 2>&1; then \
	  echo "xcheck-fails: $(XCHECK_BAD_CASE) was accepted"; exit 1; \
	fi
	@grep -q '^XCHECK FAIL: [0-9]* unknown samples' $(XCHECK_DIR)/xcheck_bad.log \
		|| { echo "xcheck-fails: the check failed for another reason"; tail -n 30 $(XCHECK_DIR)/xcheck_bad.log; exit 1; }
	@grep -m 3 'is unknown' $(XCHECK_DIR)/xcheck_bad.log
	@grep -h '^XCHECK' $(XCHECK_DIR)/xcheck_bad.log
	@echo "xcheck-fails: refused as expected"
