# TIMING ECO
# Each round runs eco/round.tcl in the router on the previous round's
# database (the base's final database for the first), and its netlist is
# proved equal to the base's final netlist register by register.
ECO_DIR := $(BUILD)/eco
ECO_ROUNDS ?= 1
ECO_BASE := $(PNR_DIR)/final
ECO_EQ_LIBS = $(PNR_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach master,$(PNR_SRAMS),$(PDK)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)
ECO_LAST := $(ECO_DIR)/round$(lastword $(ECO_ROUNDS))

.PHONY: eco eco-rounds

eco: $(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(foreach round,$(ECO_ROUNDS),$(ECO_DIR)/round$(round)/proved.sha256)

eco_from = $(if $(filter 1,$1),$(ECO_BASE),$(ECO_DIR)/round$(word $(words $(wordlist 1,$(shell expr $1 - 1),$(ECO_ROUNDS))),$(ECO_ROUNDS))/final)

# The sign-off's parasitics of a round's start: of the base for the first
# round, of the previous round's database after that.
eco_start_config = $(if $(filter 1,$1),$(CONFIG),signoff/$(TOP)_eco.toml -D eco_db=$2)

# $(call eco_round,N,PREVIOUS)
define eco_round
$(ECO_DIR)/round$1/start/parasitics/slow_1p08V_125C.spef $(ECO_DIR)/round$1/start/parasitics/fast_1p32V_m40C.spef &: $2.def $2.gds
	@echo "eco: sign-off parasitics of $2"
	@mkdir -p $(ECO_DIR)
	@signoff run $(call eco_start_config,$1,$2) --only parasitics --out $(ECO_DIR)/round$1/start -j 4 \
		> $(ECO_DIR)/round$1.start.log 2>&1 || { tail -n 20 $(ECO_DIR)/round$1.start.log; exit 1; }

$(ECO_DIR)/round$1/inputs.sha256: $2.odb $(ECO_DIR)/round$1/start/parasitics/slow_1p08V_125C.spef eco/round.tcl eco/settings.tcl $(PNR_COMMON) pnr-inputs
	@mkdir -p $$(@D)
	@{ echo "eco round $1 threads $(PNR_THREADS)"; $(PNR_TOOL) --version; \
	   sha256sum $2.def $(ECO_DIR)/round$1/start/parasitics/*.spef eco/round.tcl eco/settings.tcl $(PNR_COMMON); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_DIR)/round$1/final.odb $(ECO_DIR)/round$1/final.def $(ECO_DIR)/round$1/final.v &: $(ECO_DIR)/round$1/inputs.sha256
	@echo "eco: round $1 from $2.odb"
	@rm -f $(ECO_DIR)/round$1/final.*
	@mkdir -p $(ECO_DIR)/round$1/reports
	@start=$$$$(date +%s); \
	FLOW_DIR=$(CURDIR)/flow ECO_DIR=$(CURDIR)/eco ECO_FROM=$(abspath $2.odb) \
	ECO_START_SPEF=$(abspath $(ECO_DIR)/round$1/start/parasitics) \
	RESULTS_DIR=$(abspath $(ECO_DIR)/round$1) REPORTS_DIR=$(abspath $(ECO_DIR)/round$1)/reports \
	DESIGN_NAME=$(TOP) SDC_FILE=$(abspath $(PNR_SDC)) PDK=$(PDK) PLATFORM_DIR=$(PNR_PLATFORM) \
	$(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit eco/round.tcl > $(ECO_DIR)/round$1/round.log 2>&1 \
		|| { rm -f $(ECO_DIR)/round$1/final.*; tail -n 30 $(ECO_DIR)/round$1/round.log; exit 1; }; \
	echo "eco: round $1 done in $$$$(( $$$$(date +%s) - start )) s"
	@cat $(ECO_DIR)/round$1/reports/round.summary

# Equivalence with the base's final netlist, register by register. The
# checker refuses paths through links and inputs in its working folder.
$(ECO_DIR)/round$1/proved.sha256: $(ECO_DIR)/round$1/final.v $(ECO_BASE).v
	@rm -rf $(ECO_DIR)/round$1/eq $$@
	@mkdir -p $(ECO_DIR)/round$1/eq/in
	@cp $(ECO_BASE).v $(ECO_DIR)/round$1/eq/in/base.v
	@cp $(ECO_DIR)/round$1/final.v $(ECO_DIR)/round$1/eq/in/round.v
	@cd $$$$(realpath $(ECO_DIR)/round$1/eq) && eqcheck in/base.v in/round.v --top $(TOP) --paired \
		--clock clk_core $(addprefix --lib ,$(ECO_EQ_LIBS)) --threads 4 --wall 1800 \
		--report report.json --log eqcheck.log > eqcheck.out 2>&1 \
		|| { echo "eco: round $1 is not proved equal to the base (eqcheck exit $$$$?)"; tail -n 20 eqcheck.out; exit 1; }
	@echo "eco: round $1 proved equal to the base: $$$$(grep -h -m1 -i 'verdict\|equivalent' $(ECO_DIR)/round$1/eq/eqcheck.out)"
	@sha256sum $(ECO_BASE).v $(ECO_DIR)/round$1/final.v > $$@
endef

$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round),$(call eco_from,$(round)))))

$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v &: $(ECO_LAST)/final.odb $(ECO_LAST)/final.def $(ECO_LAST)/final.v
	cp $(ECO_LAST)/final.odb $(ECO_LAST)/final.def $(ECO_LAST)/final.v $(ECO_DIR)/

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/merge_gds.py $(PNR_GDS_CELLS) $(PNR_GDS_LEFS)
	@echo "gds: merging $@"
	@rm -f $@
	@mkdir -p $(ECO_DIR)/logs
	@$(GDS_TOOL) -b -zz -r flow/merge_gds.py -rd design=$(abspath $<) -rd output=$(abspath $@) \
		-rd tech=$(PNR_PLATFORM)/sg13g2.lyt -rd layer_map=$(PNR_PLATFORM)/sg13g2.map \
		-rd lefs="$(PNR_GDS_LEFS)" -rd cells="$(PNR_GDS_CELLS)" -rd top=$(TOP) \
		> $(ECO_DIR)/logs/final_gds.log 2>&1 \
		|| { rm -f $@; tail -n 30 $(ECO_DIR)/logs/final_gds.log; exit 1; }
