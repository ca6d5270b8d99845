# HAND-OFF VIEWS OF REVISION 1
# The views of the compact derivative after the metal-only ECO, with the
# parasitics of its sign-off run. The ECO stage gives a DEF and no database,
# so the abstract and timing sessions read one made from that DEF.
MECO_DIR ?= $(BUILD)/meco
MECO_CHECKS_DIR ?= $(MECO_DIR)_checks
VIEWS_MECO_DB := $(MECO_CHECKS_DIR)/database
VIEWS_MECO_NAME := $(TOP)_compact_meco
VIEWS_MECO_PERIOD := 8.3333
VIEWS_MECO_SPEF ?= $(BUILD)/signoff/$(TOP)_compact_meco/parasitics

# The links name the ECO stage's files without depending on them, so that
# no rule of that stage runs from here. A link's time is that of its file.
$(VIEWS_MECO_DB)/final.def $(VIEWS_MECO_DB)/final.gds: | $(MECO_PREREQ)
	@test -s $(MECO_DIR)/$(@F) || { echo "views-meco: no $(MECO_DIR)/$(@F)"; exit 1; }
	@mkdir -p $(@D)
	ln -sf $(abspath $(MECO_DIR)/$(@F)) $@

$(VIEWS_MECO_DB)/final.odb: $(VIEWS_MECO_DB)/final.def scripts/meco_database.tcl
	@mkdir -p $(@D)/logs
	@VIEWS_DEF=$(abspath $<) VIEWS_DATABASE=$(abspath $@) VIEWS_LEFS="$(PNR_GDS_LEFS)" \
	$(PNR_TOOL) -threads $(VIEWS_THREADS) -no_splash -exit scripts/meco_database.tcl > $(@D)/logs/database.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(@D)/logs/database.log; exit 1; }

.PHONY: views-meco-database
views-meco-database: $(VIEWS_MECO_DB)/final.odb $(VIEWS_MECO_DB)/final.def $(VIEWS_MECO_DB)/final.gds

$(eval $(call views_rules,meco,$(VIEWS_MECO_DB),$(VIEWS_MECO_NAME),$(VIEWS_MECO_PERIOD),$(VIEWS_MECO_SPEF)))
