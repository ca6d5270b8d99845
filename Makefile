TOP     := viterbo_spe
RTL     := $(sort $(wildcard rtl/*.v))
BUILD   := build
PDK     := /opt/pdk/ihp-sg13g2/libs.ref
CONFIG  := signoff/$(TOP).toml
ECO_CONFIG := signoff/$(TOP)_eco.toml
ECO130_CONFIG := signoff/$(TOP)_eco130.toml
COMPACT_CONFIG := signoff/$(TOP)_compact.toml
MECO_CONFIG := signoff/$(TOP)_compact_meco.toml
LP_CONFIG := signoff/$(TOP)_compact_lp.toml
JOBS    ?= 8

.PHONY: all help bench mutants function early signoff signoff-slots-fails signoff-scripts signoff-eco signoff-scripts-eco \
	signoff-eco130 signoff-scripts-eco130 signoff-compact signoff-scripts-compact signoff-meco signoff-lp signoff-databases ci clean

all: place

help:
	@echo "synth       synthesis netlist and cell count"
	@echo "floorplan   floorplan, pins, power grid, scan flops"
	@echo "place       placement through detailed placement"
	@echo "cts         clock tree, with setup and hold repair"
	@echo "route       global and detailed routing"
	@echo "final       final database, DEF, netlist, SPEF and GDS"
	@echo "clock-report skew, insertion delay and SRAM clock lead on the final layout; on an ECO database"
	@echo "            (CLOCK_DEF=...) every clock sink against the base (clock-report-fails: refusals)"
	@echo "ci-flow     the CI flow through global placement"
	@echo "eq          equivalence of the CI flow's netlist with the RTL"
	@echo "bench       sign-off of lock, design and bench"
	@echo "function    bench, coverage and mutants, as CI runs them"
	@echo "early       early constraint check on the CI placement"
	@echo "model       protocol models and reference model test"
	@echo "release-stall the backpressure run's release stall trials on every level's RTL at 12 and 24 stream"
	@echo "            entries (release-stall-fails: the release latency check before its mend refused)"
	@echo "scan-shift  shift simulation through every scan chain"
	@echo "xcheck      four-state run: no control output unknown after reset"
	@echo "ci          everything CI runs"
	@echo "signoff     every database built, then the sign-off runs and own checks of the base, the 120 MHz and"
	@echo "            130 MHz databases, the compact derivative, its revision 1 and its low-power stepping side by side"
	@echo "eco         the timing ECO rounds to 120 MHz on the final base, each proved equal to it"
	@echo "signoff-eco the ECO's sign-off run and own checks alone"
	@echo "eco130      the timing ECO rounds to 130 MHz on the 120 MHz database, each proved equal to the base"
	@echo "signoff-eco130 the 130 MHz grade's sign-off run and own checks alone"
	@echo "compact-final the compact derivative's layout (compact-place, compact-route, compact-ci-flow: stages)"
	@echo "signoff-compact the compact derivative's sign-off run and own checks alone"
	@echo "meco-final  revision 1 of the compact derivative: the metal-only patch on its released database"
	@echo "signoff-meco revision 1's sign-off run and own checks alone (meco-bench: its bench on the patched RTL)"
	@echo "lp-final    the low-power stepping's layout from its own netlist (lp-sources, lp-synth, lp-place, lp-ci-flow)"
	@echo "lp-equiv    the stepping's netlist proved against revision 1's with the new gates as enables (lp-equiv-fails)"
	@echo "signoff-lp  the stepping's sign-off run and own checks alone (lp-bench: revision 1's bench on its RTL)"
	@echo "power-table-compact power by class, unit and register group from a sign-off run's instance table"
	@echo "power-estimate early power of a layout stage (ESTIMATE_NETLIST, ESTIMATE_DEF, ESTIMATE_SPEF)"
	@echo "floorplan-budget cell density and routing overflow of the compact derivative's floorplan areas"
	@echo "views       hand-off views of every database (views-base, views-eco, views-eco130)"
	@echo "check-views views of the base held to its database (check-views-eco, check-views-eco130, check-views-fails)"
	@echo "eco-endpoints endpoints of a sign-off run by class, SRAM read capture paths before and after a round"

include $(sort $(wildcard tools/*.mk))
include $(wildcard model/model.mk)
include flow/checks.mk
include scripts/checks.mk
include scripts/check_views.mk
include scripts/early.mk
include scripts/budget.mk
include scripts/crossing.mk
include eco/meco/sources.mk
include eco/lp/sources.mk
include scripts/meco_checks.mk
include scripts/power_table.mk
include scripts/lp_checks.mk
include scripts/power_estimate.mk

# SIGN-OFF GROUPS
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function


# The sign-off command, then the project's own checks on the same layout.
# make signoff builds every database first, one after another at the flow's
# thread count, with the base's clock table that the ECO levels are held to.
# The four levels' sign-off runs and own checks then go side by side, each
# sign-off run with SIGNOFF_SHARE threads, since most of a run is the DRC
# deck on one core.
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS := base eco eco130 compact meco lp
SIGNOFF_SHARE ?= 4

# Levels go side by side as far as the memory available at the start allows,
# counted from each level's measured peak in SIGNOFF_MEMORY with a margin, and
# as far as the cores allow at SIGNOFF_SHARE threads each. Four side by side
# filled a 47 GB machine once, and the kernel stopped two of them.
SIGNOFF_MEMORY := scripts/signoff_memory.txt
SIGNOFF_PEAKS := $(BUILD)/signoff/memory
signoff_slots = $(PYTHON) scripts/signoff_slots.py --peaks $(SIGNOFF_MEMORY) --threads $(SIGNOFF_SHARE) --cores $$(nproc)
signoff_run = $(PYTHON) scripts/peak_memory.py --out $(SIGNOFF_PEAKS)/$1.txt -- signoff run $2 -j $(JOBS) $(SIGNOFF_FLAGS)

signoff:
	$(MAKE) signoff-databases
	@slots=$$($(signoff_slots) $(SIGNOFF_LEVELS)) || exit 1; \
	echo "signoff: $$slots of $(words $(SIGNOFF_LEVELS)) levels side by side at $(SIGNOFF_SHARE) threads each"; \
	$(MAKE) -j $$slots --output-sync=line JOBS=$(SIGNOFF_SHARE) $(SIGNOFF_LEVELS:%=signoff-level-%)

# The level count must stop on an unreadable memory table or a level without
# a measured peak.
signoff-slots-fails:
	@if $(PYTHON) scripts/signoff_slots.py --peaks $(SIGNOFF_MEMORY) --threads $(SIGNOFF_SHARE) --cores 16 \
	    --meminfo tests/cases/meminfo_unparsed.txt $(SIGNOFF_LEVELS) 2> $(BUILD)/signoff_slots_bad.log; then \
	  echo "signoff-slots-fails: tests/cases/meminfo_unparsed.txt was accepted"; exit 1; fi
	@grep -q 'meminfo_unparsed.txt: unparsed line: MemAvailable' $(BUILD)/signoff_slots_bad.log \
		|| { cat $(BUILD)/signoff_slots_bad.log; exit 1; }
	@if $(PYTHON) scripts/signoff_slots.py --peaks $(SIGNOFF_MEMORY) --threads $(SIGNOFF_SHARE) --cores 16 \
	    $(SIGNOFF_LEVELS) unmeasured 2> $(BUILD)/signoff_slots_bad.log; then \
	  echo "signoff-slots-fails: a level without a measured peak was accepted"; exit 1; fi
	@grep -q 'no measured peak for level unmeasured' $(BUILD)/signoff_slots_bad.log \
		|| { cat $(BUILD)/signoff_slots_bad.log; exit 1; }
	@echo "signoff-slots-fails: both bad inputs refused"

signoff-databases: final eco eco130 compact-final meco-final lp-final lp-sources $(CLOCK_BASE_TABLE)

.PHONY: $(SIGNOFF_LEVELS:%=signoff-level-%)

signoff-level-base:
	$(call signoff_run,base,$(CONFIG))
	$(MAKE) signoff-scripts
	$(MAKE) views-base check-views

signoff-level-eco:
	$(call signoff_run,eco,$(ECO_CONFIG))
	$(MAKE) signoff-scripts-eco
	$(MAKE) views-eco check-views-eco

signoff-level-eco130:
	$(call signoff_run,eco130,$(ECO130_CONFIG))
	$(MAKE) signoff-scripts-eco130
	$(MAKE) views-eco130 check-views-eco130

signoff-level-compact:
	$(call signoff_run,compact,$(COMPACT_CONFIG))
	$(MAKE) signoff-scripts-compact
	$(MAKE) views-compact check-views-compact

signoff-level-meco:
	$(call signoff_run,meco,$(MECO_CONFIG))
	$(MAKE) signoff-scripts-meco

# The stepping's own checks run whatever the sign-off's verdict, and the level
# then ends with the sign-off's status.
signoff-level-lp:
	@status=0; $(call signoff_run,lp,$(LP_CONFIG)) || status=$$?; \
	$(MAKE) signoff-scripts-lp && exit $$status

# One level alone, with the databases it starts from
signoff-eco: eco $(CLOCK_BASE_TABLE)
	$(MAKE) signoff-level-eco

signoff-eco130: eco130 $(CLOCK_BASE_TABLE)
	$(MAKE) signoff-level-eco130

signoff-compact: compact-final
	$(MAKE) signoff-level-compact

signoff-meco: meco-final
	$(MAKE) signoff-level-meco

signoff-lp: lp-final lp-sources
	$(MAKE) signoff-level-lp

# The ECO's own checks: the same checks on the ECO database, and the change
# count against the base
signoff-scripts-eco: eco
	$(MAKE) check-floorplan FLOORPLAN_DEF=$(BUILD)/eco/final.def
	$(MAKE) clock-report CLOCK_DEF=$(BUILD)/eco/final.def CLOCK_DIR=$(BUILD)/eco/clock
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD)/eco/final.v SCAN_STITCH_LOG=$(BUILD)/pnr/logs/5_global.log SCAN_DIR=$(BUILD)/scan_eco
	$(MAKE) eco-changes

# The 130 MHz grade: the same checks on its database, the clock sinks held to
# the base, and the change count over the 120 and 130 MHz rounds
signoff-scripts-eco130: eco130
	$(MAKE) check-floorplan FLOORPLAN_DEF=$(BUILD)/eco130/final.def
	$(MAKE) clock-report CLOCK_DEF=$(BUILD)/eco130/final.def CLOCK_DIR=$(BUILD)/eco130/clock
	$(MAKE) clock-report-fails
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD)/eco130/final.v SCAN_STITCH_LOG=$(BUILD)/pnr/logs/5_global.log SCAN_DIR=$(BUILD)/scan_eco130
	$(MAKE) eco-changes ECO_DEF=$(BUILD)/eco130/final.def ECO_CHANGES_DIR=$(BUILD)/eco130_changes \
		ECO_ROUND_DEFS="$(ECO_ROUNDS:%=$(BUILD)/eco/round%/final.def) $(ECO130_ROUNDS:%=$(BUILD)/eco130/round%/final.def)"

# The compact derivative: its own floorplan check with the bad cases and
# release 1.2's layout, the clock tree on its own, scan shift with the spare
# flops skipped, the floorplan areas' density and overflow, and the
# connections between the issuer and the control SRAMs
signoff-scripts-compact: compact-final
	$(MAKE) check-floorplan-compact check-floorplan-compact-fails check-floorplan-compact-release12
	$(MAKE) clock-report CLOCK_DEF=$(PNR_COMPACT_DIR)/final.def CLOCK_DIR=$(PNR_COMPACT_DIR)/clock CLOCK_BASE=
	$(MAKE) scan-shift-compact
	$(MAKE) floorplan-budget floorplan-budget-fails
	$(MAKE) crossing-paths-compact-fails crossing-issuer-compact

# The base's clock report goes to a folder of its own, because the table in
# build/pnr/clock is what the ECO levels read meanwhile.
signoff-scripts: final
	$(MAKE) check-floorplan FLOORPLAN_DEF=$(BUILD)/pnr/final.def
	$(MAKE) clock-report CLOCK_DIR=$(BUILD)/pnr/clock_check
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD)/pnr/final.v SCAN_STITCH_LOG=$(BUILD)/pnr/logs/5_global.log SCAN_DIR=$(BUILD)/scan_final
	$(MAKE) xcheck

clean:
	rm -rf $(BUILD)/*

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh
