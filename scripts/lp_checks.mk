# LOW-POWER STEPPING CHECKS
# The compact level's own checks on the stepping's database: the floorplan
# held to the compact's settings, the clock report on its own tree, scan shift
# through every chain and clock gate, and the hand-off views at all three
# corners. The proof against revision 1, the power table of the run, the
# refusals of the stepping's scripts and the report of the gate enables
# follow.
LP_CHECKS_DIR ?= $(BUILD)/lp_checks

# The stepping's files are taken as they stand, so that no check rebuilds them
LP_HOLD = $(foreach file,final.odb final.v final.def final.gds,-o $(PNR_LP_DIR)/$(file))

.PHONY: signoff-scripts-lp check-views-lp

signoff-scripts-lp: lp-final
	@mkdir -p $(LP_CHECKS_DIR)/clock $(LP_CHECKS_DIR)/scan
	$(MAKE) $(LP_HOLD) check-floorplan-compact FLOORPLAN_DEF=$(PNR_LP_DIR)/final.def \
		FLOORPLAN_COMPACT_LOG=$(LP_CHECKS_DIR)/check_floorplan.log
	$(MAKE) $(LP_HOLD) clock-report CLOCK_DEF=$(PNR_LP_DIR)/final.def CLOCK_DIR=$(LP_CHECKS_DIR)/clock CLOCK_BASE=
	$(MAKE) $(LP_HOLD) scan-shift-compact SCAN_NETLIST=$(PNR_LP_DIR)/final.v \
		SCAN_STITCH_LOG=$(PNR_LP_DIR)/logs/5_global.log SCAN_DIR=$(LP_CHECKS_DIR)/scan
	$(MAKE) $(LP_HOLD) views-lp check-views-lp
	$(MAKE) $(LP_HOLD) lp-equiv lp-equiv-fails lp-gate-model-fails
	$(MAKE) $(LP_HOLD) power-table-compact POWER_RUN=$(BUILD)/signoff/$(TOP)_compact_lp \
		POWER_NETLIST=$(PNR_LP_DIR)/final.v POWER_DIR=$(LP_CHECKS_DIR)/power
	$(MAKE) $(LP_HOLD) power-table-compact-fails POWER_NETLIST=$(PNR_LP_DIR)/final.v POWER_DIR=$(LP_CHECKS_DIR)/power
	$(MAKE) $(LP_HOLD) power-estimate-fails ESTIMATE_FAILS_NETLIST=$(PNR_LP_DIR)/7_cts.v \
		ESTIMATE_FAILS_DEF=$(PNR_LP_DIR)/7_cts.def
	$(MAKE) $(LP_HOLD) lp-gating

check-views-lp: views-lp
	$(VIEWS_CHECK) $(call views_check_args,$(VIEWS_LP_DB),$(VIEWS_LP_NAME),$(VIEWS_LP_PERIOD),$(VIEWS_LP_SPEF)) \
		--work $(VIEWS_DIR)/check/$(VIEWS_LP_NAME)

# PICTURE
# The stepping's layout with the new gates, the buffers below them and the
# flops they clock marked.
LP_IMAGE ?= $(PNR_LP_DIR)/images/gates.png

.PHONY: lp-image
lp-image:
	@test -s $(PNR_LP_DIR)/final.def || { echo "lp-image: no $(PNR_LP_DIR)/final.def"; exit 1; }
	@mkdir -p $(dir $(LP_IMAGE))
	PDK=$(PDK) PLATFORM_DIR=$(FLOORPLAN_PLATFORM) LAYOUT_DEF=$(PNR_LP_DIR)/final.def \
	LAYOUT_IMAGE=$(abspath $(LP_IMAGE)) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -gui -no_splash -exit scripts/lp_image.tcl > $(dir $(LP_IMAGE))image.log 2>&1 \
		|| { tail -n 20 $(dir $(LP_IMAGE))image.log; exit 1; }
	@grep '^lp image' $(dir $(LP_IMAGE))image.log

# GATE ENABLES
# Worst setup and hold at the enables of the new gates and of the compact's,
# at the slow and the fast corner, with the sign-off run's parasitics.
LP_SIGNOFF_PARASITICS ?= $(BUILD)/signoff/$(TOP)_compact_lp/parasitics

.PHONY: lp-gating
lp-gating:
	@mkdir -p $(LP_CHECKS_DIR)/gating
	@rm -f $(LP_CHECKS_DIR)/gating/report.txt
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  PDK=$(PDK) PLATFORM_DIR=$(FLOORPLAN_PLATFORM) GATING_CORNER=$$corner GATING_DEF=$(PNR_LP_DIR)/final.def \
	  GATING_SPEF=$(LP_SIGNOFF_PARASITICS)/$$corner.spef GATING_REPORT=$(LP_CHECKS_DIR)/gating/$$corner.txt \
	  SDC_FILE=$(abspath constraints/$(TOP).sdc) \
	  $(OPENROAD) -no_splash -exit scripts/lp_gating.tcl > $(LP_CHECKS_DIR)/gating/$$corner.log 2>&1 \
	    || { tail -n 20 $(LP_CHECKS_DIR)/gating/$$corner.log; exit 1; }; \
	  cat $(LP_CHECKS_DIR)/gating/$$corner.txt >> $(LP_CHECKS_DIR)/gating/report.txt; \
	done
	@cat $(LP_CHECKS_DIR)/gating/report.txt
