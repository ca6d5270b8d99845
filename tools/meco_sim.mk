# REVISION 0 NETLIST UNDER THE PATCHED BENCH
# The compact netlist runs in four states from an unknown start, with the kit's
# cell models without their specify blocks and the kit's SRAM models. The bench
# holds scan_en and test_mode at 0. The folders, the SRAM list and the verdict
# come from eco/meco/sources.mk.
MECO_SIM_CELLS := $(PDK)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(PDK)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: meco-age-off-fails-netlist

meco-age-off-fails-netlist: meco-sources compact-final
	rm -rf $(MECO_SIM_DIR)/netlist && mkdir -p $(MECO_SIM_DIR)/netlist
	{ printf '%s\n' $(MECO_TB) $(MECO_NETLIST) $(call meco_srams,$(MECO_NETLIST)); \
	  printf -- '-v %s\n' $(MECO_SIM_CELLS); } > $(MECO_SIM_DIR)/netlist/files.f
	@$(call meco_judge,$(MECO_SIM_DIR)/netlist,$@,$(SIM_TOOL) sim -f $(MECO_SIM_DIR)/netlist/files.f \
		--top $(TOP)_tb --seed 1 +define+FUNCTIONAL -nospecify --timescale 1ns/1ps --threads $(MECO_JOBS))
