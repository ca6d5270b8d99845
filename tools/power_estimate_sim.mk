# WORKLOAD ACTIVITY FOR THE POWER ESTIMATE
# The stage's netlist runs the workload in four states from an unknown start,
# with the kit's cell models without their specify blocks and the kit's SRAM
# models. The activity file holds the nets of the design only, because the
# simulator leaves out every instance of a cell definition, so
# scripts/saif_pins.py moves each net's figures onto the pins it reaches.
# Folders, files and the verdict come from scripts/power_estimate.mk.
ESTIMATE_SIM_CELLS = $(PDK)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(PDK)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: power-estimate-activity

power-estimate-activity:
	rm -f $(ESTIMATE_DIR)/activity.saif $(ESTIMATE_DIR)/simulation.log
	mkdir -p $(ESTIMATE_DIR)
	{ printf '%s\n' $(ESTIMATE_BENCH) $(ESTIMATE_NETLIST) $(call estimate_srams,$(ESTIMATE_NETLIST)); \
	  printf -- '-v %s\n' $(ESTIMATE_SIM_CELLS); } > $(ESTIMATE_DIR)/files.f
	@$(call estimate_judge,$(SIM_TOOL) sim -f $(ESTIMATE_DIR)/files.f --top $(TOP)_tb --seed 1 \
		+define+FUNCTIONAL -nospecify --timescale 1ns/1ps --threads $(ESTIMATE_JOBS) \
		--activity $(ESTIMATE_DIR)/activity.saif --activity-scope $(TOP)_tb.dut $(ESTIMATE_PLUSARGS))
