# LOW-POWER STEPPING
# The stepping's RTL is synthesized by the same script, into a folder of its
# own. Its clock gates are the RTL's instances; the script infers none.
LP_DIR ?= $(BUILD)/lp
LP_RTL_DIR ?= $(LP_DIR)/rtl
LP_RTL = $(RTL:rtl/%=$(LP_RTL_DIR)/%)
LP_SYNTH_DIR ?= $(LP_DIR)/synth

.PHONY: lp-synth
lp-synth: $(LP_SYNTH_DIR)/$(TOP).v

$(LP_SYNTH_DIR)/inputs.sha256: synth-inputs $(LP_RTL)
	@mkdir -p $(@D)
	@{ echo "$(TOP) $(LP_RTL)"; gatesyn --version; \
	   sha256sum $(LP_RTL) $(SYNTH_SDC) $(SYNTH_SCRIPT) /opt/signoff/sdc.tcl $(SYNTH_LIBS) $(SYNTH_LEFS); } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(LP_SYNTH_DIR)/$(TOP).v $(LP_SYNTH_DIR)/cells.txt &: $(LP_SYNTH_DIR)/inputs.sha256
	rm -f $(LP_SYNTH_DIR)/$(TOP).v $(LP_SYNTH_DIR)/cells.txt
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(LP_SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) SYNTH_RTL="$(LP_RTL)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	gatesyn --run-record $(LP_SYNTH_DIR)/run.json $(SYNTH_SCRIPT) > $(LP_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 40 $(LP_SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-04[0-2]' $(LP_SYNTH_DIR)/synth.log || true
	cat $(LP_SYNTH_DIR)/cells.txt
