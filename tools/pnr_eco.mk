# TIMING ECO
# Each round runs eco/round.tcl in the router on the previous round's
# database, and its netlist is proved equal to the base's final netlist
# register by register. The 120 MHz rounds start from the base's final
# database, the 130 MHz rounds from the released 120 MHz database.
ECO_DIR := $(BUILD)/eco
ECO_ROUNDS ?= 1
ECO_BASE := $(PNR_DIR)/final
ECO_EQ_LIBS = $(PNR_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach master,$(PNR_SRAMS),$(PDK)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)
ECO_LAST := $(ECO_DIR)/round$(lastword $(ECO_ROUNDS))

ECO130_DIR := $(BUILD)/eco130
ECO130_ROUNDS ?= 1
ECO130_LAST := $(ECO130_DIR)/round$(lastword $(ECO130_ROUNDS))

.PHONY: eco eco130

eco: $(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(foreach round,$(ECO_ROUNDS),$(ECO_DIR)/round$(round)/proved.sha256)

eco130: $(ECO130_DIR)/final.def $(ECO130_DIR)/final.gds \
	$(foreach round,$(ECO130_ROUNDS),$(ECO130_DIR)/round$(round)/proved.sha256)

# $(call eco_from,ROUND,ROUNDS,DIR,FIRST START): the database a round starts from
eco_from = $(if $(filter $(firstword $2),$1),$4,$3/round$(word $(words $(wordlist 1,$(shell expr $1 - 1),$2)),$2)/final)

# The sign-off's parasitics of a round's start
eco_start_config = $(if $(filter $(ECO_BASE),$1),$(CONFIG),$2 -D eco_db=$1)

# $(call eco_round,DIR,N,PREVIOUS,SETTINGS,CONFIG)
define eco_round
$1/round$2/start/parasitics/slow_1p08V_125C.spef $1/round$2/start/parasitics/fast_1p32V_m40C.spef &: $3.def $3.gds
	@echo "eco: sign-off parasitics of $3"
	@mkdir -p $1
	@signoff run $(call eco_start_config,$3,$5) --only parasitics --out $1/round$2/start -j 4 \
		> $1/round$2.start.log 2>&1 || { tail -n 20 $1/round$2.start.log; exit 1; }

$1/round$2/inputs.sha256: $3.odb $1/round$2/start/parasitics/slow_1p08V_125C.spef eco/round.tcl $4 \
		$(if $(filter $(ECO_DIR),$1),,constraints/$(TOP)_eco130.sdc) $(PNR_COMMON) pnr-inputs
	@mkdir -p $$(@D)
	@{ echo "eco round $2 threads $(PNR_THREADS)"; $(PNR_TOOL) --version; \
	   sha256sum $3.def $1/round$2/start/parasitics/*.spef eco/round.tcl $4 \
	   $(if $(filter $(ECO_DIR),$1),,constraints/$(TOP)_eco130.sdc) $(PNR_COMMON); } > $$@.new.$$$$$$$$; \
	if cmp -s $$@.new.$$$$$$$$ $$@; then rm $$@.new.$$$$$$$$; else mv $$@.new.$$$$$$$$ $$@; fi

$1/round$2/final.odb $1/round$2/final.def $1/round$2/final.v &: $1/round$2/inputs.sha256
	@echo "eco: round $2 in $1 from $3.odb"
	@rm -f $1/round$2/final.*
	@mkdir -p $1/round$2/reports
	@start=$$$$(date +%s); \
	FLOW_DIR=$(CURDIR)/flow ECO_SETTINGS=$(CURDIR)/$4 ECO_FROM=$(abspath $3.odb) \
	ECO_START_SPEF=$(abspath $1/round$2/start/parasitics) \
	RESULTS_DIR=$(abspath $1/round$2) REPORTS_DIR=$(abspath $1/round$2)/reports \
	DESIGN_NAME=$(TOP) SDC_FILE=$(abspath $(PNR_SDC)) PDK=$(PDK) PLATFORM_DIR=$(PNR_PLATFORM) \
	$(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit eco/round.tcl > $1/round$2/round.log 2>&1 \
		|| { rm -f $1/round$2/final.*; tail -n 30 $1/round$2/round.log; exit 1; }; \
	echo "eco: round $2 done in $$$$(( $$$$(date +%s) - start )) s"
	@cat $1/round$2/reports/round.summary

# Equivalence with the base's final netlist, register by register. The
# checker refuses paths through links and inputs in its working folder.
$1/round$2/proved.sha256: $1/round$2/final.v $(ECO_BASE).v
	@rm -rf $1/round$2/eq $$@
	@mkdir -p $1/round$2/eq/in
	@cp $(ECO_BASE).v $1/round$2/eq/in/base.v
	@cp $1/round$2/final.v $1/round$2/eq/in/round.v
	@cd $$$$(realpath $1/round$2/eq) && eqcheck in/base.v in/round.v --top $(TOP) --paired \
		--clock clk_core $(addprefix --lib ,$(ECO_EQ_LIBS)) --threads 4 --wall 1800 \
		--report report.json --log eqcheck.log > eqcheck.out 2>&1 \
		|| { echo "eco: round $2 in $1 is not proved equal to the base (eqcheck exit $$$$?)"; tail -n 20 eqcheck.out; exit 1; }
	@echo "eco: round $2 in $1 proved equal to the base: $$$$(grep -h -m1 -i 'verdict\|equivalent' $1/round$2/eq/eqcheck.out)"
	@sha256sum $(ECO_BASE).v $1/round$2/final.v > $$@
endef

$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(ECO_DIR),$(round),$(call eco_from,$(round),$(ECO_ROUNDS),$(ECO_DIR),$(ECO_BASE)),eco/settings.tcl,$(ECO_CONFIG))))
$(foreach round,$(ECO130_ROUNDS),$(eval $(call eco_round,$(ECO130_DIR),$(round),$(call eco_from,$(round),$(ECO130_ROUNDS),$(ECO130_DIR),$(ECO_DIR)/final),eco/settings130.tcl,$(ECO130_CONFIG))))

# $(call eco_final,DIR,LAST ROUND)
define eco_final
$1/final.odb $1/final.def $1/final.v &: $2/final.odb $2/final.def $2/final.v
	cp $2/final.odb $2/final.def $2/final.v $1/

$1/final.gds: $1/final.def flow/merge_gds.py $(PNR_GDS_CELLS) $(PNR_GDS_LEFS)
	@echo "gds: merging $$@"
	@rm -f $$@
	@mkdir -p $1/logs
	@$(GDS_TOOL) -b -zz -r flow/merge_gds.py -rd design=$$(abspath $$<) -rd output=$$(abspath $$@) \
		-rd tech=$(PNR_PLATFORM)/sg13g2.lyt -rd layer_map=$(PNR_PLATFORM)/sg13g2.map \
		-rd lefs="$(PNR_GDS_LEFS)" -rd cells="$(PNR_GDS_CELLS)" -rd top=$(TOP) \
		> $1/logs/final_gds.log 2>&1 \
		|| { rm -f $$@; tail -n 30 $1/logs/final_gds.log; exit 1; }
endef

$(eval $(call eco_final,$(ECO_DIR),$(ECO_LAST)))
$(eval $(call eco_final,$(ECO130_DIR),$(ECO130_LAST)))
