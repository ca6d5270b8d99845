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
PNR_COMPACT_DIR := $(BUILD)/compact
PNR_COMPACT_CI_DIR := $(PNR_COMPACT_DIR)/ci
PNR_LP_DIR := $(BUILD)/lp
PNR_LP_CI_DIR := $(PNR_LP_DIR)/ci
PNR_COMPACT_COMMON := flow/compact/settings.tcl flow/compact/load.tcl $(PNR_COMMON)
PNR_VIEWS := $(PNR_PLATFORM)/lef/sg13g2_tech.lef $(PNR_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(PNR_PLATFORM)/setRC.tcl $(PNR_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PNR_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

.PHONY: floorplan place cts route final ci-flow pnr-inputs compact-place compact-route compact-final compact-ci-flow

floorplan: $(PNR_DIR)/4_grid.odb
place: $(PNR_DIR)/6_place.odb
cts: $(PNR_DIR)/7_cts.odb
route: $(PNR_DIR)/9_route.odb
final: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds
ci-flow: $(PNR_CI_DIR)/placed.def
compact-place: $(PNR_COMPACT_DIR)/6_place.odb
compact-route: $(PNR_COMPACT_DIR)/9_route.odb
compact-final: $(PNR_COMPACT_DIR)/final.def $(PNR_COMPACT_DIR)/final.gds
compact-ci-flow: $(PNR_COMPACT_CI_DIR)/placed.def

# A stage reruns when its stamp changes. The stamp holds the tool version,
# the thread count, the previous stage's stamp and a checksum of every input
# file, and is rewritten only when that content changes, so a touched file
# alone starts nothing.
# $(call pnr_stage,DIR,STAGE,SCRIPT,PREVIOUS,INPUTS)
# The compact derivative's stages run the scripts in flow/compact.
# The low-power stepping runs the compact's scripts from its own folder, except
# where flow/lp has a script of the same name.
pnr_lp = $(filter $(PNR_LP_DIR) $(PNR_LP_CI_DIR),$1)
pnr_compact = $(filter $(PNR_COMPACT_DIR) $(PNR_COMPACT_CI_DIR) $(PNR_LP_DIR) $(PNR_LP_CI_DIR),$1)
pnr_flow = $(if $(pnr_compact),flow/compact,flow)
pnr_common = $(if $(pnr_compact),$(PNR_COMPACT_COMMON),$(PNR_COMMON))
pnr_script = $(or $(if $(pnr_lp),$(wildcard flow/lp/$2.tcl)),$(pnr_flow)/$2.tcl)
pnr_netlist = $(if $(pnr_lp),$(LP_NETLIST),$(PNR_NETLIST))

define pnr_stage
$1/$2.sha256: pnr-inputs $(if $4,$1/$4.sha256) $5 $(call pnr_script,$1,$3) $(pnr_common)
	@mkdir -p $$(@D)
	@{ echo "$2 threads $(PNR_THREADS)"; $(PNR_TOOL) --version; \
	   $(if $4,cat $1/$4.sha256;) sha256sum $5 $(call pnr_script,$1,$3) $(pnr_common); } > $$@.new.$$$$$$$$; \
	if cmp -s $$@.new.$$$$$$$$ $$@; then rm $$@.new.$$$$$$$$; else mv $$@.new.$$$$$$$$ $$@; fi

$1/$2.odb: $1/$2.sha256 $(if $4,| $1/$4.odb)
	@mkdir -p $1/logs
	@echo "pnr: $2 in $1"
	@rm -f $$@
	@start=$$$$(date +%s); \
	FLOW_DIR=$(CURDIR)/$(pnr_flow) RESULTS_DIR=$(abspath $1) REPORTS_DIR=$(abspath $1)/reports \
	DESIGN_NAME=$(TOP) NETLIST=$(abspath $(pnr_netlist)) SDC_FILE=$(abspath $(PNR_SDC)) \
	PDK=$(PDK) PLATFORM_DIR=$(PNR_PLATFORM) \
	$(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit $(call pnr_script,$1,$3) > $1/logs/$2.log 2>&1 \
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
pnr_stage_of = $(call pnr_stage,$1,$(call pnr_field,$2,1),$(call pnr_field,$2,2),$(call pnr_field,$2,3),$($3$(call pnr_field,$2,1)))
pnr_stages = $(foreach stage,$2,$(eval $(call pnr_stage_of,$1,$(stage),$(or $3,pnr_inputs_))))

$(call pnr_stages,$(PNR_DIR),$(PNR_STAGES) 6_place:place:5_global)

# CLOCK TREE, ROUTING AND FINAL VIEWS
PNR_REPORTING := flow/clock_arrival.tcl flow/summary.tcl
pnr_inputs_7_cts = $(PNR_REPORTING)
pnr_inputs_8_groute = $(PNR_REPORTING)
pnr_inputs_final = $(PNR_REPORTING) $(PNR_PLATFORM)/rcx_patterns.rules
$(call pnr_stages,$(PNR_DIR),7_cts:clock_tree:6_place 8_groute:global_route:7_cts \
	9_route:detail_route:8_groute final:final:9_route)

$(PNR_DIR)/final.def $(PNR_DIR)/final.v: $(PNR_DIR)/final.odb
	@test -s $@

# GDS MERGE
# KLayout reads the final DEF with the LEFs and puts the cell and macro
# layouts in place of their abstracts.
GDS_TOOL ?= klayout
PNR_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
	RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
pnr_view = $(firstword $(wildcard $(PNR_PLATFORM)/$2/$1.$2 $(PDK)/sg13g2_sram/$2/$1.$2))
PNR_GDS_CELLS := $(PNR_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach master,$(PNR_SRAMS),$(call pnr_view,$(master),gds))
PNR_GDS_LEFS := $(PNR_PLATFORM)/lef/sg13g2_tech.lef $(PNR_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach master,$(PNR_SRAMS),$(call pnr_view,$(master),lef))

$(PNR_DIR)/final.gds $(PNR_COMPACT_DIR)/final.gds $(PNR_LP_DIR)/final.gds: %/final.gds: %/final.def flow/merge_gds.py $(PNR_GDS_CELLS) $(PNR_GDS_LEFS)
	@echo "gds: merging $@"
	@rm -f $@
	@start=$$(date +%s); \
	$(GDS_TOOL) -b -zz -r flow/merge_gds.py -rd design=$(abspath $<) -rd output=$(abspath $@) \
		-rd tech=$(PNR_PLATFORM)/sg13g2.lyt -rd layer_map=$(PNR_PLATFORM)/sg13g2.map \
		-rd lefs="$(PNR_GDS_LEFS)" -rd cells="$(PNR_GDS_CELLS)" -rd top=$(TOP) \
		> $(@D)/logs/final_gds.log 2>&1 \
		|| { rm -f $@; tail -n 30 $(@D)/logs/final_gds.log; exit 1; }; \
	echo "gds: done in $$(( $$(date +%s) - start )) s"

# CI FLOW
# Unconstrained endpoints, constraints that match nothing, illegal or
# overlapping macros and open supply pins stop the last stage, which writes
# the placed design as placed.def and placed.v.
$(call pnr_stages,$(PNR_CI_DIR),$(PNR_STAGES) placed:ci_checks:5_global)
$(PNR_CI_DIR)/placed.def $(PNR_CI_DIR)/placed.v: $(PNR_CI_DIR)/placed.odb
	@test -s $@

# COMPACT DERIVATIVE
# The same netlist laid out on its own outline, from flow/compact.
pnr_compact_inputs_1_floorplan = $(pnr_inputs_1_floorplan)
pnr_compact_inputs_2_pins = flow/compact/pin_order.tcl flow/pin_order.tcl
pnr_compact_inputs_5_global = flow/compact/scan_stitch.tcl flow/scan_stitch.tcl flow/compact/regions.tcl \
	flow/compact/port_stages.tcl
pnr_compact_inputs_6_place = flow/compact/spares.tcl
pnr_compact_inputs_7_cts = $(PNR_REPORTING)
pnr_compact_inputs_8_groute = $(PNR_REPORTING)
pnr_compact_inputs_final = $(pnr_inputs_final)
$(call pnr_stages,$(PNR_COMPACT_DIR),$(PNR_STAGES) 6_place:place:5_global 7_cts:clock_tree:6_place \
	8_groute:global_route:7_cts 9_route:detail_route:8_groute final:final:9_route,pnr_compact_inputs_)
$(call pnr_stages,$(PNR_COMPACT_CI_DIR),$(PNR_STAGES) placed:ci_checks:5_global,pnr_compact_inputs_)

$(PNR_COMPACT_DIR)/final.def $(PNR_COMPACT_DIR)/final.v: $(PNR_COMPACT_DIR)/final.odb
	@test -s $@
$(PNR_COMPACT_CI_DIR)/placed.def $(PNR_COMPACT_CI_DIR)/placed.v: $(PNR_COMPACT_CI_DIR)/placed.odb
	@test -s $@

# LOW-POWER STEPPING
# The stepping's netlist on the compact's floorplan, regions, pins and spares,
# with its own stages in build/lp. Only the clock tree has a script of its own.
LP_NETLIST := $(PNR_LP_DIR)/synth/$(TOP).v
pnr_lp_inputs_1_floorplan = $(LP_NETLIST) $(PNR_SDC) $(PNR_SDC_HELPER) $(PNR_VIEWS)
pnr_lp_inputs_2_pins = $(pnr_compact_inputs_2_pins)
pnr_lp_inputs_5_global = $(pnr_compact_inputs_5_global)
pnr_lp_inputs_6_place = $(pnr_compact_inputs_6_place)
pnr_lp_inputs_7_cts = $(PNR_REPORTING) flow/lp/settings.tcl
pnr_lp_inputs_8_groute = $(PNR_REPORTING)
pnr_lp_inputs_final = $(pnr_inputs_final)
$(call pnr_stages,$(PNR_LP_DIR),$(PNR_STAGES) 6_place:place:5_global 7_cts:clock_tree:6_place \
	8_groute:global_route:7_cts 9_route:detail_route:8_groute final:final:9_route,pnr_lp_inputs_)

$(call pnr_stages,$(PNR_LP_CI_DIR),$(PNR_STAGES) placed:ci_checks:5_global,pnr_lp_inputs_)

.PHONY: lp-place lp-route lp-final lp-ci-flow
lp-ci-flow: $(PNR_LP_CI_DIR)/placed.def
lp-place: $(PNR_LP_DIR)/6_place.odb
lp-route: $(PNR_LP_DIR)/9_route.odb
lp-final: $(PNR_LP_DIR)/final.def $(PNR_LP_DIR)/final.gds

$(PNR_LP_DIR)/final.def $(PNR_LP_DIR)/final.v: $(PNR_LP_DIR)/final.odb
	@test -s $@
$(PNR_LP_CI_DIR)/placed.def $(PNR_LP_CI_DIR)/placed.v: $(PNR_LP_CI_DIR)/placed.odb
	@test -s $@
