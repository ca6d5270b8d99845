# REVISION 1 OF THE COMPACT DERIVATIVE
# The patched RTL is synthesized by the same script as the frozen RTL, into a
# folder of its own.
MECO_DIR ?= $(BUILD)/meco
MECO_RTL_DIR ?= $(MECO_DIR)/rtl
MECO_RTL = $(RTL:rtl/%=$(MECO_RTL_DIR)/%)
MECO_SYNTH_DIR ?= $(MECO_DIR)/synth

.PHONY: meco-synth
meco-synth: $(MECO_SYNTH_DIR)/$(TOP).v

$(MECO_SYNTH_DIR)/inputs.sha256: synth-inputs $(MECO_RTL)
	@mkdir -p $(@D)
	@{ echo "$(TOP) $(MECO_RTL)"; gatesyn --version; \
	   sha256sum $(MECO_RTL) $(SYNTH_SDC) $(SYNTH_SCRIPT) /opt/signoff/sdc.tcl $(SYNTH_LIBS) $(SYNTH_LEFS); } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(MECO_SYNTH_DIR)/$(TOP).v $(MECO_SYNTH_DIR)/cells.txt &: $(MECO_SYNTH_DIR)/inputs.sha256
	rm -f $(MECO_SYNTH_DIR)/$(TOP).v $(MECO_SYNTH_DIR)/cells.txt
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(MECO_SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) SYNTH_RTL="$(MECO_RTL)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	gatesyn --run-record $(MECO_SYNTH_DIR)/run.json $(SYNTH_SCRIPT) > $(MECO_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 40 $(MECO_SYNTH_DIR)/synth.log; exit 1; }
	cat $(MECO_SYNTH_DIR)/cells.txt
