# FLOORPLAN CHECK
FLOORPLAN_DEF ?= $(BUILD)/pnr/ci/placed.def
FLOORPLAN_BAD_PIN_ORDER := tests/cases/pin_order_host_command_west.tcl
LAYOUT_DEF ?= $(BUILD)/pnr/final.def
LAYOUT_IMAGE ?= $(BUILD)/pnr/layout.png
OPENROAD ?= openroad
FLOORPLAN_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2

.PHONY: check-floorplan check-floorplan-fails layout-image

# The log goes beside the DEF, so that the levels' checks can run side by side.
FLOORPLAN_LOG = $(dir $(FLOORPLAN_DEF))check_floorplan.log

check-floorplan: $(FLOORPLAN_DEF)
	PDK=$(PDK) PLATFORM_DIR=$(FLOORPLAN_PLATFORM) FLOORPLAN_DEF=$(FLOORPLAN_DEF) \
	$(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(FLOORPLAN_LOG) 2>&1 \
		|| { grep -v '^\[INFO' $(FLOORPLAN_LOG); exit 1; }
	grep -E '^(PASS|FAIL)|^outline|floorplan check' $(FLOORPLAN_LOG)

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

# COMPACT FLOORPLAN CHECK
# The compact derivative is held to its own settings, with the log beside
# the DEF. FLOORPLAN_DEF given to make names the layout, and a placed.def or
# 5_global.def is taken as one before spare insertion, whose spare item is
# reported as not judged.
FLOORPLAN_COMPACT_DEF := $(if $(filter command line environment,$(origin FLOORPLAN_DEF)),$(FLOORPLAN_DEF),$(BUILD)/compact/final.def)
FLOORPLAN_COMPACT_SETTINGS := flow/compact/settings.tcl
FLOORPLAN_COMPACT_PIN_ORDER := flow/compact/pin_order.tcl
FLOORPLAN_COMPACT_LOG ?= $(dir $(FLOORPLAN_COMPACT_DEF))check_floorplan.log
FLOORPLAN_COMPACT_BAD_DIR ?= $(dir $(FLOORPLAN_COMPACT_DEF))check_floorplan_bad
FLOORPLAN_STAGE ?= $(if $(filter placed.def 5_global.def,$(notdir $(FLOORPLAN_COMPACT_DEF))),placed,final)

# $(call floorplan_compact,LOG,EDIT[,DEF,STAGE])
floorplan_compact = PDK=$(PDK) PLATFORM_DIR=$(FLOORPLAN_PLATFORM) FLOORPLAN_DEF=$(or $3,$(FLOORPLAN_COMPACT_DEF)) \
	FLOORPLAN_SETTINGS=$(FLOORPLAN_COMPACT_SETTINGS) FLOORPLAN_PIN_ORDER=$(FLOORPLAN_COMPACT_PIN_ORDER) \
	FLOORPLAN_STAGE=$(or $4,$(FLOORPLAN_STAGE)) FLOORPLAN_EDIT=$2 \
	$(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $1 2>&1
floorplan_lines = grep -v -e '^\[INFO' -e '^  skip ' $1

.PHONY: check-floorplan-compact check-floorplan-compact-fails check-floorplan-compact-release12

check-floorplan-compact: $(FLOORPLAN_COMPACT_DEF)
	@mkdir -p $(dir $(FLOORPLAN_COMPACT_LOG))
	$(call floorplan_compact,$(FLOORPLAN_COMPACT_LOG),) \
		|| { $(call floorplan_lines,$(FLOORPLAN_COMPACT_LOG)); exit 1; }
	@$(call floorplan_lines,$(FLOORPLAN_COMPACT_LOG))
	@skips=$$(grep -c '^  skip ' $(FLOORPLAN_COMPACT_LOG) || true); \
	if [ "$$skips" -gt 0 ]; then echo "the $$skips skip lines are in $(FLOORPLAN_COMPACT_LOG)"; fi

# Each case file damages the loaded layout in memory. It must fail the check
# on its own item with the expected miss, and every other item must pass.
# $(call floorplan_refusal,CASE,ITEM,MISS)
define floorplan_refusal
	@status=0; $(call floorplan_compact,$(FLOORPLAN_COMPACT_BAD_DIR)/$1.log,tests/cases/$1.tcl) || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "check-floorplan-compact-fails: tests/cases/$1.tcl ended with status $$status, not 1"; \
	  $(call floorplan_lines,$(FLOORPLAN_COMPACT_BAD_DIR)/$1.log) | tail -n 20; exit 1; \
	fi
	@grep -q '^FAIL $2:' $(FLOORPLAN_COMPACT_BAD_DIR)/$1.log \
		&& grep '^  ' $(FLOORPLAN_COMPACT_BAD_DIR)/$1.log | grep -qF '$3' \
		&& [ $$(grep -c '^FAIL' $(FLOORPLAN_COMPACT_BAD_DIR)/$1.log) -eq 1 ] \
		&& grep -q '^floorplan check: [0-9]* passed, 1 failed' $(FLOORPLAN_COMPACT_BAD_DIR)/$1.log \
		|| { echo "check-floorplan-compact-fails: tests/cases/$1.tcl failed for another reason"; \
		     $(call floorplan_lines,$(FLOORPLAN_COMPACT_BAD_DIR)/$1.log); exit 1; }
	@echo "$1: `grep '^FAIL' $(FLOORPLAN_COMPACT_BAD_DIR)/$1.log`"; grep '^  ' $(FLOORPLAN_COMPACT_BAD_DIR)/$1.log | grep -F '$3' | head -n 2
endef

check-floorplan-compact-fails: $(FLOORPLAN_COMPACT_DEF)
	@mkdir -p $(FLOORPLAN_COMPACT_BAD_DIR)
	$(call floorplan_refusal,compact_die_wide,outline,die aspect 1.719 lies outside 1.55 to 1.65)
	$(call floorplan_refusal,compact_cells_added,utilization,placed utilization)
	$(call floorplan_refusal,compact_reorder_turned,macros,u_reorder.u_reorder_sram.u_macro is turned to R180)
	$(call floorplan_refusal,compact_bank_turned,macros,bank u_staging.gen_bank\[2\].u_sram.u_macro is turned to R180)
	$(call floorplan_refusal,compact_capture_moved,captures,um from the pin edge of u_reorder.u_reorder_sram.u_macro)
	$(call floorplan_refusal,compact_slot_moved,regions,region slot keeps)
	$(call floorplan_refusal,compact_spare_input_open,spares,spare_03_nand2_2_0/A is not on a tie net of spare_03)
	$(call floorplan_refusal,compact_spare_clock_tied,spares,spare_05_dfrbp_1_0/CLK is on the tie spare_05_tie_low)
	$(call floorplan_refusal,compact_spares_removed,spares,no spare cell named spare_NN_)
	$(call floorplan_refusal,compact_port_stage_moved,ports,um from the nearest hd pin (reach 150 um))
	$(call floorplan_refusal,compact_spare_tie_buffered,spares,spare_07_dfrbp_1_1/D reaches its tie through 1 buffers)
	@echo "check-floorplan-compact-fails: every case refused for its own reason"

# RELEASE 1.2 LAYOUT
# Release 1.2's derivative, laid out again from commit ef96567 on the current
# synthesis netlist, must be refused on the ports item with its mc stage far
# from the mc pins. Its other failed items are listed but not required. The
# sources are unpacked without a work tree, and the layout is built in their
# own build folder. A listing of the sources' checksums is compared before
# the folder is reused, so a second call goes straight to the check. BUILD is
# given to the inner make so that no build folder from this make's command
# line reaches it.
RELEASE12_COMMIT := ef96567
RELEASE12_DIR := $(BUILD)/release12
RELEASE12_SRC := $(RELEASE12_DIR)/src
RELEASE12_DEF := $(RELEASE12_SRC)/build/compact/final.def

check-floorplan-compact-release12: $(BUILD)/synth/$(TOP).v
	@commit=$$(git rev-parse --verify --quiet $(RELEASE12_COMMIT)^{commit}) \
		|| { echo "check-floorplan-compact-release12: commit $(RELEASE12_COMMIT) is not in this repository"; exit 1; }; \
	if [ "$$(head -n 1 $(RELEASE12_DIR)/source.sha256 2>/dev/null)" = "commit $$commit" ] \
	   && tail -n +2 $(RELEASE12_DIR)/source.sha256 | (cd $(RELEASE12_SRC) && sha256sum --check --quiet --strict); then \
	  echo "release12: sources of $$commit in $(RELEASE12_SRC)"; \
	else \
	  echo "release12: unpacking $$commit into $(RELEASE12_SRC)"; \
	  rm -rf $(RELEASE12_SRC) $(RELEASE12_DIR)/source.sha256 && mkdir -p $(RELEASE12_SRC) \
	  && git archive $$commit | tar -x -C $(RELEASE12_SRC) \
	  && { echo "commit $$commit"; git ls-tree -r -z --name-only $$commit | (cd $(RELEASE12_SRC) && xargs -0 sha256sum); } \
	     > $(RELEASE12_DIR)/source.sha256.new \
	  && mv $(RELEASE12_DIR)/source.sha256.new $(RELEASE12_DIR)/source.sha256 || exit 1; \
	fi
	$(MAKE) -C $(RELEASE12_SRC) compact-final BUILD=build PNR_NETLIST=$(abspath $(BUILD)/synth/$(TOP).v) PNR_THREADS=$(PNR_THREADS)
	@status=0; $(call floorplan_compact,$(RELEASE12_DIR)/check_floorplan.log,,$(RELEASE12_DEF),final) || status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "check-floorplan-compact-release12: the check ended with status $$status, not 1"; \
	  $(call floorplan_lines,$(RELEASE12_DIR)/check_floorplan.log) | tail -n 20; exit 1; \
	fi
	@grep -q '^FAIL ports:' $(RELEASE12_DIR)/check_floorplan.log \
		&& awk '$$1 == "mc" && $$4 > 0 { found = 1 } END { exit !found }' $(RELEASE12_DIR)/check_floorplan.log \
		|| { echo "check-floorplan-compact-release12: the layout was not refused for its mc stage"; \
		     $(call floorplan_lines,$(RELEASE12_DIR)/check_floorplan.log); exit 1; }
	@grep -E '^(group |(hc|hd|mc|cp) )' $(RELEASE12_DIR)/check_floorplan.log
	@grep '^FAIL' $(RELEASE12_DIR)/check_floorplan.log
	@grep '^  mc: ' $(RELEASE12_DIR)/check_floorplan.log | head -n 2
	@echo "check-floorplan-compact-release12: release 1.2's layout refused on its mc stage"

# The routed layout with its cells coloured by unit; LAYOUT_DEF=$(BUILD)/eco/final.def
# draws the ECO database. Highlights and labels need the GUI, run offscreen.
layout-image: $(LAYOUT_DEF)
	PDK=$(PDK) PLATFORM_DIR=$(FLOORPLAN_PLATFORM) LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_IMAGE=$(abspath $(LAYOUT_IMAGE)) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -gui -no_splash -exit scripts/layout_image.tcl > $(BUILD)/pnr/layout_image.log 2>&1 \
		|| { tail -n 20 $(BUILD)/pnr/layout_image.log; exit 1; }
	@echo "layout image in $(LAYOUT_IMAGE)"

# CLOCK TREE CHECK
# Skew and insertion at the port registers and the SRAM clock lead, on the
# extracted final layout in the functional sign-off mode. The arrival of every
# clock sink goes to sinks.tsv, and any database but the base is held to the
# base's table (CLOCK_BASE, left empty for no comparison).
CLOCK_DEF ?= $(BUILD)/pnr/final.def
CLOCK_DIR := $(BUILD)/pnr/clock
CLOCK_BASE_DEF := $(BUILD)/pnr/final.def
CLOCK_BASE_TABLE := $(BUILD)/pnr/clock/sinks.tsv
CLOCK_BASE ?= $(if $(filter $(abspath $(CLOCK_BASE_DEF)),$(abspath $(CLOCK_DEF))),,$(CLOCK_BASE_TABLE))

# $(call clock_report,DEF,DIR,BASE TABLE)
clock_report = PDK=$(PDK) PLATFORM_DIR=$(FLOORPLAN_PLATFORM) CLOCK_DEF=$(abspath $1) \
	CLOCK_REPORT=$(abspath $2)/clock_report.txt CLOCK_SINKS=$(abspath $2)/sinks.tsv \
	CLOCK_BASE=$(if $3,$(abspath $3)) SDC_FILE=$(abspath constraints/$(TOP).sdc) \
	RESULTS_DIR=$(abspath $2) REPORTS_DIR=$(abspath $2) \
	$(OPENROAD) -no_splash -exit scripts/clock_report.tcl > $2/clock_report.log 2>&1

.PHONY: clock-report clock-report-fails

clock-report: $(CLOCK_DEF) $(CLOCK_BASE)
	@mkdir -p $(CLOCK_DIR)
	$(call clock_report,$(CLOCK_DEF),$(CLOCK_DIR),$(CLOCK_BASE)) \
		|| { grep -v '^\[INFO' $(CLOCK_DIR)/clock_report.log | tail -n 40; exit 1; }
	@grep -v '^\[' $(CLOCK_DIR)/clock_report.log | sed -n '/^corner /,$$p' | grep -v '^$$'

# CLOCK TREE CHECK REFUSALS
# A missing base table, a spoilt one and one without the least leads must each
# stop the report, and so must the ECO database with one leaf wire moved
# (tests/cases/clock_wire_moved.txt). The moved wire must fail the report on
# the flops of that net alone.
CLOCK_BAD_CASE := tests/cases/clock_wire_moved.txt
CLOCK_BAD_SOURCE := $(BUILD)/eco/final.def
CLOCK_BAD_DIR := $(BUILD)/clock_bad

# $(call clock_refusal,CASE,DEF,BASE TABLE,FAIL LINE)
define clock_refusal
	@mkdir -p $(CLOCK_BAD_DIR)/$1
	@$(call clock_report,$2,$(CLOCK_BAD_DIR)/$1,$3); status=$$?; \
	if [ $$status -ne 1 ]; then \
	  echo "clock-report-fails: the $1 case ended with status $$status, not 1"; \
	  grep -v '^\[INFO' $(CLOCK_BAD_DIR)/$1/clock_report.log | tail -n 20; exit 1; \
	fi
	@grep -q "^FAIL clock report: $4" $(CLOCK_BAD_DIR)/$1/clock_report.log \
		&& [ $$(grep -c '^FAIL' $(CLOCK_BAD_DIR)/$1/clock_report.log) -eq 1 ] \
		|| { echo "clock-report-fails: the $1 case failed for another reason"; \
		     grep -v '^\[INFO' $(CLOCK_BAD_DIR)/$1/clock_report.log | tail -n 20; exit 1; }
	@echo "$1: `grep '^FAIL' $(CLOCK_BAD_DIR)/$1/clock_report.log`"
endef

clock-report-fails: $(CLOCK_BASE_TABLE) $(CLOCK_BAD_SOURCE) $(CLOCK_BAD_CASE)
	@mkdir -p $(CLOCK_BAD_DIR)
	@rm -f $(CLOCK_BAD_DIR)/missing.tsv
	$(call clock_refusal,no_table,$(CLOCK_BAD_SOURCE),$(CLOCK_BAD_DIR)/missing.tsv,cannot read the base table)
	@awk -F '\t' -v OFS='\t' 'NR == 2 { $$3 = "-" } { print }' $(CLOCK_BASE_TABLE) > $(CLOCK_BAD_DIR)/spoilt.tsv
	$(call clock_refusal,spoilt_table,$(CLOCK_BAD_SOURCE),$(CLOCK_BAD_DIR)/spoilt.tsv,cannot read the base table)
	@awk -F '\t' '$$2 != "least_lead"' $(CLOCK_BASE_TABLE) > $(CLOCK_BAD_DIR)/no_lead.tsv
	$(call clock_refusal,no_lead,$(CLOCK_BAD_SOURCE),$(CLOCK_BAD_DIR)/no_lead.tsv,the base table has no least lead)
	@mkdir -p $(CLOCK_BAD_DIR)/moved
	python3 scripts/clock_wire_detour.py $(CLOCK_BAD_CASE) $(CLOCK_BAD_SOURCE) \
		$(CLOCK_BAD_DIR)/moved/final.def $(CLOCK_BAD_DIR)/moved/pins.txt
	@cut -f 1 $(CLOCK_BASE_TABLE) | grep -Fx -f $(CLOCK_BAD_DIR)/moved/pins.txt > $(CLOCK_BAD_DIR)/moved/net_sinks.txt \
		|| { echo "clock-report-fails: the moved net has no sink in $(CLOCK_BASE_TABLE)"; exit 1; }
	$(call clock_refusal,moved,$(CLOCK_BAD_DIR)/moved/final.def,$(CLOCK_BASE_TABLE),`wc -l < $(CLOCK_BAD_DIR)/moved/net_sinks.txt` clock sinks differ from the base)
	@grep '^over ' $(CLOCK_BAD_DIR)/moved/clock_report.log | awk '{ print $$NF }' | sort > $(CLOCK_BAD_DIR)/moved/over.txt
	@sort $(CLOCK_BAD_DIR)/moved/net_sinks.txt | cmp -s - $(CLOCK_BAD_DIR)/moved/over.txt \
		|| { echo "clock-report-fails: the sinks over the limit are not those of the moved net"; \
		     grep '^over ' $(CLOCK_BAD_DIR)/moved/clock_report.log; exit 1; }
	@grep '^over ' $(CLOCK_BAD_DIR)/moved/clock_report.log
	@echo "clock-report-fails: refused as expected"

# The base table is made here rather than by a recursive make, so that options
# given to this make (-o among them) apply to it too.
$(CLOCK_BASE_TABLE): $(CLOCK_BASE_DEF)
	@mkdir -p $(@D)
	$(call clock_report,$(CLOCK_BASE_DEF),$(@D),) \
		|| { rm -f $@; grep -v '^\[INFO' $(@D)/clock_report.log | tail -n 40; exit 1; }
