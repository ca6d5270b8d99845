# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_SDC := constraints/$(TOP).sdc
SYNTH_MACROS = $(sort $(shell grep -ho 'RM_IHPSG13_[0-9A-Za-z_]*' $(RTL)))
SYNTH_LIBS = $(PDK)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(SYNTH_MACROS),$(PDK)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SYNTH_LEFS = $(PDK)/sg13g2_stdcell/lef/sg13g2_tech.lef $(PDK)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(SYNTH_MACROS),$(PDK)/sg13g2_sram/lef/$(macro).lef)
SYNTH_SCRIPT := tools/synth.tcl

.PHONY: synth synth-inputs
synth: $(SYNTH_DIR)/$(TOP).v

# The stamp holds the tool version and a checksum of every input. It is rewritten only when that
# content changes, so a touched file does not start synthesis again.
$(SYNTH_DIR)/inputs.sha256: synth-inputs
	@mkdir -p $(@D)
	@{ echo "$(TOP) $(RTL)"; gatesyn --version; \
	   sha256sum $(RTL) $(SYNTH_SDC) $(SYNTH_SCRIPT) /opt/signoff/sdc.tcl $(SYNTH_LIBS) $(SYNTH_LEFS); } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/cells.txt &: $(SYNTH_DIR)/inputs.sha256
	rm -f $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/cells.txt
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) SYNTH_RTL="$(RTL)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	gatesyn --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/cells.txt
