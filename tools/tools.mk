# SYNTHESIS, PLACE AND ROUTE, SIMULATION, EQUIVALENCE
SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
SIM_TOOL   := poppy
EQ_TOOL    := eqcheck

.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQ_TOOL); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	  echo "found $$tool"; \
	done
