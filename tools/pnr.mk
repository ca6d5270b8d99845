# PLACE AND ROUTE
PNR_TOOL ?= laypnr
PNR_THREADS ?= 8
PNR_DIR := $(BUILD)/pnr
PNR_CI_DIR := $(PNR_DIR)/ci
PNR_NETLIST ?= $(BUILD)/synth/$(TOP).v
PNR_SDC ?= constraints/$(TOP).sdc
PNR_SDC_HELPER := /opt/signoff/sdc.tcl
FLOW_HOME ?= /opt/orfs/flow
PNR_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
PNR_COMMON := flow/settings.tcl flow/load.tcl flow/reports.tcl
PNR_VIEWS := $(PNR_PLATFORM)/lef/sg13g2_tech.lef $(PNR_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(PNR_PLATFORM)/setRC.tcl $(PDK)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

.PHONY: floorplan place ci-flow pnr-inputs

floorplan: $(PNR_DIR)/4_grid.odb
place: $(PNR_DIR)/6_place.odb
ci-flow: $(PNR_CI_DIR)/placed.def

# A stage reruns when its stamp changes. The stamp holds the tool version,
# the thread count, the previous stage's stamp and a checksum of every input
# file, and is rewritten only when that content changes, so a touched file
# alone starts nothing.
# $(call pnr_stage,DIR,STAGE,SCRIPT,PREVIOUS,INPUTS)
define pnr_stage
$1/$2.sha256: pnr-inputs $(if $4,$1/$4.sha256) $5 flow/$3.tcl $(PNR_COMMON)
	@mkdir -p $$(@D)
	@{ echo "$2 threads $(PNR_THREADS)"; $(PNR_TOOL) --version; \
	   $(if $4,cat $1/$4.sha256;) sha256sum $5 flow/$3.tcl $(PNR_COMMON); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$1/$2.odb: $1/$2.sha256 $(if $4,| $1/$4.odb)
	@mkdir -p $1/logs
	@echo "pnr: $2 in $1"
	@rm -f $$@
	@start=$$$$(date +%s); \
	FLOW_DIR=$(CURDIR)/flow RESULTS_DIR=$(abspath $1) REPORTS_DIR=$(abspath $1)/reports \
	DESIGN_NAME=$(TOP) NETLIST=$(abspath $(PNR_NETLIST)) SDC_FILE=$(abspath $(PNR_SDC)) \
	PDK=$(PDK) PLATFORM_DIR=$(PNR_PLATFORM) \
	$(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit flow/$3.tcl > $1/logs/$2.log 2>&1 \
		|| { rm -f $$@; tail -n 30 $1/logs/$2.log; exit 1; }; \
	echo "pnr: $2 done in $$$$(( $$$$(date +%s) - start )) s"
endef

# STAGE:SCRIPT:PREVIOUS
PNR_STAGES := 1_floorplan:floorplan: 2_pins:pins:1_floorplan 3_scan:scan_replace:2_pins \
	4_grid:power_grid:3_scan 5_global:global_place:4_grid
pnr_inputs_1_floorplan = $(PNR_NETLIST) $(PNR_SDC) $(PNR_SDC_HELPER) $(PNR_VIEWS)
pnr_inputs_2_pins = flow/pin_order.tcl
pnr_inputs_5_global = flow/scan_stitch.tcl

pnr_field = $(word $2,$(subst :, ,$1))
pnr_stage_of = $(call pnr_stage,$1,$(call pnr_field,$2,1),$(call pnr_field,$2,2),$(call pnr_field,$2,3),$(pnr_inputs_$(call pnr_field,$2,1)))
pnr_stages = $(foreach stage,$2,$(eval $(call pnr_stage_of,$1,$(stage))))

$(call pnr_stages,$(PNR_DIR),$(PNR_STAGES) 6_place:place:5_global)

# CI FLOW
# Unconstrained endpoints, constraints that match nothing, illegal or
# overlapping macros and open supply pins stop the last stage, which writes
# the placed design as placed.def and placed.v.
$(call pnr_stages,$(PNR_CI_DIR),$(PNR_STAGES) placed:ci_checks:5_global)
$(PNR_CI_DIR)/placed.def $(PNR_CI_DIR)/placed.v: $(PNR_CI_DIR)/placed.odb
	@test -s $@
