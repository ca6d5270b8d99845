# EQUIVALENCE
EQ_NETLIST ?= $(BUILD)/pnr/ci/placed.v
EQ_DIR := $(BUILD)/eq
EQ_JOB := tools/eqcheck.yaml

# Scan and test are compared in functional mode. With test_mode free the reset reaches the flops
# straight from the pin, and the checker then cannot pair the flops that hold the complement of a
# register with a preset, which the kit builds from flops with a clear pin.
EQ_CONSTANTS ?= scan_en: 0, test_mode: 0
EQ_SCAN_OUTPUT := scan_out
EQ_SYNTH := $(BUILD)/synth

# Drops the scan output from the top's port list and turns its declaration into a wire
EQ_STRIP = s{(module\s+$(TOP)\s*\()(.*?)(\);)}{my ($$head, $$ports, $$tail) = ($$1, $$2, $$3); \
	$$ports =~ s/\b$(EQ_SCAN_OUTPUT)\s*,\s*// or $$ports =~ s/\s*,\s*$(EQ_SCAN_OUTPUT)\b//; "$$head$$ports$$tail"}se; \
	s{\boutput(\s+\[[^\]]*\])?\s+$(EQ_SCAN_OUTPUT)\s*;}{wire$$1 $(EQ_SCAN_OUTPUT);}

.PHONY: eq eq-inputs
eq: $(EQ_DIR)/proved.sha256

# Checksums of the netlist, the RTL, the libraries and the tools; a pass is kept only for these contents
$(EQ_DIR)/inputs.sha256: eq-inputs
	@mkdir -p $(@D)
	@test -s $(EQ_NETLIST) || { echo "eq: no netlist at $(EQ_NETLIST)"; exit 1; }
	@{ echo "$(TOP) $(RTL) $(EQ_NETLIST) $(EQ_CONSTANTS)"; gatesyn --version; eqcheck --version; \
	   sha256sum $(RTL) $(EQ_NETLIST) $(EQ_JOB) $(SYNTH_LIBS); } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# Scan is compared in functional mode, so the scan outputs leave both the reference and a copy of the
# netlist. The checker refuses inputs in its working folder and paths through links, so it runs in the
# resolved folder with its inputs one level down.
$(EQ_DIR)/proved.sha256: $(EQ_DIR)/inputs.sha256 $(EQ_SYNTH)/$(TOP).v
	rm -rf $(EQ_DIR)/in $@
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port $(EQ_SCAN_OUTPUT) \
		--findings $(EQ_DIR)/in/reference.findings -o $(EQ_DIR)/in/reference.v $(RTL) \
		> $(EQ_DIR)/reference.log 2>&1 || { cat $(EQ_DIR)/reference.log; exit 1; }
	perl -0777 -pe '$(EQ_STRIP)' $(EQ_NETLIST) > $(EQ_DIR)/in/netlist.v
	! grep -q 'output.*\b$(EQ_SCAN_OUTPUT)\b' $(EQ_DIR)/in/netlist.v
	cp -r $(EQ_SYNTH)/stages $(EQ_DIR)/in/stages
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@CONSTANTS@|$(EQ_CONSTANTS)|" \
		-e "s|@LIBERTY@|$$(printf "'%s', " $(SYNTH_LIBS) | sed 's/, $$//')|" $(EQ_JOB) > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1 || { tail -n 20 eqcheck.out; exit 1; }
	grep -h 'Verdict' $(EQ_DIR)/eqcheck.out
	grep -o '"wall_s":[0-9.]*' $(EQ_DIR)/report.json | head -n 1
	cp $< $@
