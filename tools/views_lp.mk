# HAND-OFF VIEWS OF THE LOW-POWER STEPPING
# The stepping's own database, with the parasitics of its sign-off run.
VIEWS_LP_DB := $(PNR_LP_DIR)
VIEWS_LP_NAME := $(TOP)_compact_lp
VIEWS_LP_PERIOD := 8.3333
VIEWS_LP_SPEF ?= $(BUILD)/signoff/$(TOP)_compact_lp/parasitics

.PHONY: views-lp
$(eval $(call views_rules,lp,$(VIEWS_LP_DB),$(VIEWS_LP_NAME),$(VIEWS_LP_PERIOD),$(VIEWS_LP_SPEF)))
