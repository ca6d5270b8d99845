# EARLY POWER ESTIMATE
# make power-estimate ESTIMATE_NETLIST=... ESTIMATE_DEF=... [ESTIMATE_SPEF=...] [ESTIMATE_DIR=...]
# The netlist and DEF must come from the same layout stage. Without a SPEF the
# wires are estimated from the placement.
PYTHON ?= python3
OPENROAD ?= openroad
ESTIMATE_NETLIST ?=
ESTIMATE_DEF ?=
ESTIMATE_SPEF ?=
ESTIMATE_DIR ?= $(BUILD)/power_estimate
ESTIMATE_ACTIVITY ?=
ESTIMATE_BENCH ?= $(BUILD)/meco/tb/$(TOP)_tb.sv
ESTIMATE_PERIOD := 8.3333
ESTIMATE_PLUSARGS ?= +test=workload +period_ns=$(ESTIMATE_PERIOD)
ESTIMATE_SCOPE := $(TOP)_tb/dut
ESTIMATE_MIN_ANNOTATED := 0.90
ESTIMATE_JOBS ?= 4
ESTIMATE_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
ESTIMATE_SRAM_MODELS := $(PDK)/sg13g2_sram/verilog

estimate_macros = $(sort $(shell grep -ho 'RM_IHPSG13_[0-9A-Za-z_]*' $1))
estimate_srams = $(patsubst %,$(ESTIMATE_SRAM_MODELS)/%.v,$(call estimate_macros,$1)) \
	$(ESTIMATE_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(ESTIMATE_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
estimate_net_activity = $(or $(ESTIMATE_ACTIVITY),$(ESTIMATE_DIR)/activity.saif)

.PHONY: power-estimate power-estimate-inputs power-estimate-fails

# INPUTS
power-estimate-inputs:
	@for name in ESTIMATE_NETLIST:$(ESTIMATE_NETLIST) ESTIMATE_DEF:$(ESTIMATE_DEF) ESTIMATE_DIR:$(ESTIMATE_DIR); do \
	  [ -n "$${name#*:}" ] || { echo "power-estimate: $${name%%:*} is not set"; exit 1; }; done
	@for file in $(ESTIMATE_NETLIST) $(ESTIMATE_DEF) $(ESTIMATE_SPEF) $(ESTIMATE_ACTIVITY); do \
	  [ -f $$file ] || { echo "power-estimate: $$file does not exist"; exit 1; }; done

# SIMULATION
# The run must exit 0, end with BENCH PASS and leave an activity file. The
# simulator's command is in tools/power_estimate_sim.mk.
# $(call estimate_judge,COMMAND)
estimate_judge = start=$$(date +%s); \
	$1 > $(ESTIMATE_DIR)/simulation.log 2>&1; status=$$?; \
	echo "simulation_seconds $$(( $$(date +%s) - start ))" > $(ESTIMATE_DIR)/simulation.time; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(ESTIMATE_DIR)/simulation.log; then \
	  tail -n 20 $(ESTIMATE_DIR)/simulation.log; \
	  echo "power-estimate: the workload run ended without BENCH PASS (exit $$status)"; exit 1; fi; \
	if [ ! -s $(ESTIMATE_DIR)/activity.saif ]; then \
	  echo "power-estimate: the workload run wrote no activity"; exit 1; fi; \
	grep -h '^FIGURE cycles\|^BENCH PASS' $(ESTIMATE_DIR)/simulation.log; cat $(ESTIMATE_DIR)/simulation.time

power-estimate-activity: power-estimate-inputs $(ESTIMATE_BENCH)

# POWER
# ESTIMATE_ACTIVITY names the net activity of an earlier run, which then
# takes the place of the simulation.
power-estimate: power-estimate-inputs $(if $(ESTIMATE_ACTIVITY),,power-estimate-activity)
	mkdir -p $(ESTIMATE_DIR)
	rm -f $(ESTIMATE_DIR)/power.txt $(ESTIMATE_DIR)/pins.saif
	$(PYTHON) scripts/saif_pins.py $(ESTIMATE_NETLIST) $(estimate_net_activity) --scope $(ESTIMATE_SCOPE) \
		-o $(ESTIMATE_DIR)/pins.saif
	ESTIMATE_NETLIST=$(ESTIMATE_NETLIST) ESTIMATE_DEF=$(ESTIMATE_DEF) ESTIMATE_SPEF=$(ESTIMATE_SPEF) \
	ESTIMATE_PIN_ACTIVITY=$(ESTIMATE_DIR)/pins.saif ESTIMATE_SCOPE=$(ESTIMATE_SCOPE) \
	ESTIMATE_MACROS="$(call estimate_macros,$(ESTIMATE_NETLIST))" ESTIMATE_PERIOD=$(ESTIMATE_PERIOD) \
	ESTIMATE_MIN_ANNOTATED=$(ESTIMATE_MIN_ANNOTATED) ESTIMATE_REPORT=$(ESTIMATE_DIR)/power.txt \
	ESTIMATE_SIMULATION="$(if $(ESTIMATE_ACTIVITY),activity $(ESTIMATE_ACTIVITY),$$(cat $(ESTIMATE_DIR)/simulation.time))" \
	PLATFORM_DIR=$(ESTIMATE_PLATFORM) PDK=$(PDK) SDC_FILE=constraints/$(TOP).sdc \
	$(OPENROAD) -no_init -no_splash -threads $(ESTIMATE_JOBS) -exit scripts/power_estimate.tcl \
		> $(ESTIMATE_DIR)/power.log 2>&1 || { tail -n 20 $(ESTIMATE_DIR)/power.log; exit 1; }
	@sed -n '/^power_mw/,/^$$/p' $(ESTIMATE_DIR)/power.txt | sed '/^$$/d'
	@grep -h '^annotated\|^parasitics\|^clock ' $(ESTIMATE_DIR)/power.txt

# REFUSALS
# Each case must stop the estimate with its own message: a SPEF that does not
# exist, a bench that ends without BENCH PASS, and the workload's activity cut
# off after its first 1,000 nets.
ESTIMATE_FAILS_DIR := $(BUILD)/power_estimate_fails
ESTIMATE_FAILS_NETLIST ?= $(BUILD)/compact/7_cts.v
ESTIMATE_FAILS_DEF ?= $(BUILD)/compact/7_cts.def
ESTIMATE_FAILS_BENCH := tests/cases/power_estimate_no_verdict_tb.sv
ESTIMATE_FAILS_ACTIVITY := tests/cases/power_estimate_truncated.saif

# $(call estimate_refusal,CASE,MESSAGE,ARGUMENTS)
estimate_refusal = if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory power-estimate \
	  ESTIMATE_NETLIST=$(ESTIMATE_FAILS_NETLIST) ESTIMATE_DEF=$(ESTIMATE_FAILS_DEF) \
	  ESTIMATE_DIR=$(ESTIMATE_FAILS_DIR)/$1 $3 > $(ESTIMATE_FAILS_DIR)/$1.log 2>&1; then \
	  echo "power-estimate-fails: $1 was accepted"; exit 1; fi; \
	if ! grep -q '$2' $(ESTIMATE_FAILS_DIR)/$1.log; then \
	  echo "power-estimate-fails: $1 failed for another reason"; tail -n 20 $(ESTIMATE_FAILS_DIR)/$1.log; exit 1; fi; \
	echo "$1: $$(grep -h -m 1 '$2' $(ESTIMATE_FAILS_DIR)/$1.log)"

power-estimate-fails:
	@rm -rf $(ESTIMATE_FAILS_DIR) && mkdir -p $(ESTIMATE_FAILS_DIR)
	@$(call estimate_refusal,missing,power-estimate: $(ESTIMATE_FAILS_DIR)/absent.spef does not exist,\
		ESTIMATE_SPEF=$(ESTIMATE_FAILS_DIR)/absent.spef)
	@$(call estimate_refusal,no_verdict,power-estimate: the workload run ended without BENCH PASS,\
		ESTIMATE_BENCH=$(ESTIMATE_FAILS_BENCH))
	@$(call estimate_refusal,truncated,power-estimate: the activity annotates .* under the 90,\
		ESTIMATE_ACTIVITY=$(ESTIMATE_FAILS_ACTIVITY))
	@echo "power-estimate-fails: refused as expected"
