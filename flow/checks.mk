# FLOORPLAN CHECK
FLOORPLAN_DEF ?= $(BUILD)/pnr/ci/placed.def
FLOORPLAN_BAD_PIN_ORDER := tests/cases/pin_order_host_command_west.tcl
LAYOUT_DEF ?= $(BUILD)/pnr/final.def
LAYOUT_IMAGE ?= $(BUILD)/pnr/layout.png
OPENROAD ?= openroad
FLOORPLAN_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2

.PHONY: check-floorplan check-floorplan-fails layout-image

check-floorplan: $(FLOORPLAN_DEF)
	PDK=$(PDK) PLATFORM_DIR=$(FLOORPLAN_PLATFORM) FLOORPLAN_DEF=$(FLOORPLAN_DEF) \
	$(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/pnr/check_floorplan.log 2>&1 \
		|| { grep -v '^\[INFO' $(BUILD)/pnr/check_floorplan.log; exit 1; }
	grep -E '^(PASS|FAIL)|^outline|floorplan check' $(BUILD)/pnr/check_floorplan.log

# A pin order with the host command bus on the west edge must be refused.
check-floorplan-fails: $(FLOORPLAN_DEF)
	@if PDK=$(PDK) PLATFORM_DIR=$(FLOORPLAN_PLATFORM) FLOORPLAN_DEF=$(FLOORPLAN_DEF) FLOORPLAN_PIN_ORDER=$(FLOORPLAN_BAD_PIN_ORDER) \
	   $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/pnr/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-fails: $(FLOORPLAN_BAD_PIN_ORDER) was accepted"; exit 1; \
	fi
	@grep -q '^FAIL pins' $(BUILD)/pnr/check_floorplan_bad.log \
		|| { echo "check-floorplan-fails: the check failed for another reason"; \
		     grep -v '^\[INFO' $(BUILD)/pnr/check_floorplan_bad.log; exit 1; }
	@grep -A2 '^FAIL pins' $(BUILD)/pnr/check_floorplan_bad.log
	@echo "check-floorplan-fails: refused as expected"

# The routed layout with its cells coloured by unit; LAYOUT_DEF=$(BUILD)/eco/final.def
# draws the ECO database. Highlights and labels need the GUI, run offscreen.
layout-image: $(LAYOUT_DEF)
	PDK=$(PDK) PLATFORM_DIR=$(FLOORPLAN_PLATFORM) LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_IMAGE=$(abspath $(LAYOUT_IMAGE)) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -gui -no_splash -exit scripts/layout_image.tcl > $(BUILD)/pnr/layout_image.log 2>&1 \
		|| { tail -n 20 $(BUILD)/pnr/layout_image.log; exit 1; }
	@echo "layout image in $(LAYOUT_IMAGE)"

# CLOCK TREE CHECK
# Skew and insertion at the port registers and the SRAM clock lead, on the
# extracted final layout in the functional sign-off mode.
CLOCK_DEF ?= $(BUILD)/pnr/final.def
CLOCK_DIR := $(BUILD)/pnr/clock

.PHONY: clock-report

clock-report: $(CLOCK_DEF)
	@mkdir -p $(CLOCK_DIR)
	PDK=$(PDK) PLATFORM_DIR=$(FLOORPLAN_PLATFORM) CLOCK_DEF=$(abspath $(CLOCK_DEF)) \
	CLOCK_REPORT=$(abspath $(CLOCK_DIR))/clock_report.txt SDC_FILE=$(abspath constraints/$(TOP).sdc) \
	RESULTS_DIR=$(abspath $(CLOCK_DIR)) REPORTS_DIR=$(abspath $(CLOCK_DIR)) \
	$(OPENROAD) -no_splash -exit scripts/clock_report.tcl > $(CLOCK_DIR)/clock_report.log 2>&1 \
		|| { grep -v '^\[INFO' $(CLOCK_DIR)/clock_report.log | tail -n 30; exit 1; }
	@grep -v '^\[' $(CLOCK_DIR)/clock_report.log | grep -v '^$$' | tail -n 22
