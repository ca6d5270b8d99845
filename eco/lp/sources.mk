# LOW-POWER STEPPING SOURCES
# Revision 1's patched RTL is copied again with the power patch applied on top,
# and the design description points at those copies and at revision 1's bench,
# which the stepping takes unchanged.
LP_DIR ?= $(BUILD)/lp
LP_RTL_DIR ?= $(LP_DIR)/rtl
LP_RTL ?= $(RTL:rtl/%=$(LP_RTL_DIR)/%)
LP_RTL_PATCH := eco/lp/rtl.patch
LP_DESIGN := $(LP_DIR)/design.json
LP_SIGNOFF := signoff/$(TOP)_compact_lp.toml

.PHONY: lp-sources lp-inputs lp-bench

lp-sources: $(LP_RTL) $(LP_DESIGN)

$(LP_DIR)/rtl.sha256: lp-inputs $(MECO_RTL)
	$(call meco_stamp,sha256sum $(MECO_RTL) $(LP_RTL_PATCH))

$(LP_DIR)/design.sha256: lp-inputs $(MECO_TB)
	$(call meco_stamp,sha256sum design.json $(MECO_TB); echo "$(LP_RTL_DIR) $(MECO_TB) $(MECO_PLUSARGS)"; \
		echo "$$MECO_DESIGN_SCRIPT" | sha256sum)

$(LP_RTL) &: $(LP_DIR)/rtl.sha256
	$(call meco_patch,$(LP_RTL_PATCH),$(LP_DIR)/rtl.work,rtl,$(MECO_RTL))
	mkdir -p $(LP_RTL_DIR)
	rm -f $(LP_RTL_DIR)/*.v
	mv $(LP_DIR)/rtl.work/rtl/*.v $(LP_RTL_DIR)/
	rm -rf $(LP_DIR)/rtl.work

$(LP_DESIGN): $(LP_DIR)/design.sha256
	$(PYTHON) -c "$$MECO_DESIGN_SCRIPT" design.json $@.new $(LP_RTL_DIR) $(MECO_TB) $(MECO_PLUSARGS)
	mv $@.new $@

# BENCH OF THE STEPPING
lp-bench: lp-sources
	signoff run $(LP_SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/lp-bench
