# HAND-OFF VIEWS
# The views of each database go to build/views/NAME. The parasitics are those
# of the sign-off run of that database.
VIEWS_DIR := $(BUILD)/views
VIEWS_THREADS ?= 4
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES := func shift
VIEWS_OBSTRUCTED := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
VIEWS_SDC_SOURCE := constraints/$(TOP).sdc
VIEWS_OPENROAD ?= openroad

VIEWS_BASE_DB := $(PNR_DIR)
VIEWS_BASE_NAME := $(TOP)
VIEWS_BASE_PERIOD := 8.6957
VIEWS_BASE_SPEF ?= $(BUILD)/signoff/$(TOP)/parasitics

VIEWS_ECO_DB := $(BUILD)/eco
VIEWS_ECO_NAME := $(TOP)_eco
VIEWS_ECO_PERIOD := 8.3333
VIEWS_ECO_SPEF ?= $(BUILD)/signoff/$(TOP)_eco/parasitics

VIEWS_ECO130_DB := $(BUILD)/eco130
VIEWS_ECO130_NAME := $(TOP)_eco130
VIEWS_ECO130_PERIOD := 7.6923
VIEWS_ECO130_SPEF ?= $(BUILD)/signoff/$(TOP)_eco130/parasitics
VIEWS_ECO130_FUNC_SDC := constraints/$(TOP)_eco130.sdc

VIEWS_COMPACT_DB := $(PNR_COMPACT_DIR)
VIEWS_COMPACT_NAME := $(TOP)_compact
VIEWS_COMPACT_PERIOD := 8.3333
VIEWS_COMPACT_SPEF ?= $(BUILD)/signoff/$(TOP)_compact/parasitics

VIEWS_ENV = FLOW_DIR=$(CURDIR)/flow PDK=$(PDK) PLATFORM_DIR=$(PNR_PLATFORM) DESIGN_NAME=$(TOP)

# A level's own constraints follow the project SDC in the functional mode
# only, as in its sign-off configuration.
# $(call views_sdc_files,MODE,FUNCTIONAL SDC)
views_sdc_files = $(abspath $(VIEWS_SDC_SOURCE) $(if $(filter func,$1),$2))

.PHONY: views views-base views-eco views-eco130 views-compact

views: views-base views-eco views-eco130 views-compact

# $(call views_rules,KEY,DATABASE,NAME,PERIOD,SPEF,FUNCTIONAL SDC)
define views_rules
views_$1_out := $(VIEWS_DIR)/$3
views_$1_files := $$(addprefix $$(views_$1_out)/$3,.gds .lef _pins.csv .v .pg.v \
	$$(VIEWS_CORNERS:%=_%.lib) $$(VIEWS_CORNERS:%=_%.spef) $$(VIEWS_MODES:%=_%.sdc))

.PHONY: views-$1-files
views-$1:
	@test -s $2/final.odb -a -s $2/final.def -a -s $2/final.gds \
		|| { echo "views-$1: no final database in $2 (final.odb, final.def, final.gds)"; exit 1; }
	@for corner in $$(VIEWS_CORNERS); do \
	  test -s $5/$$$$corner.spef || { echo "views-$1: no sign-off parasitics $5/$$$$corner.spef"; exit 1; }; \
	  test $5/$$$$corner.spef -nt $2/final.def \
	    || { echo "views-$1: $5/$$$$corner.spef is older than $2/final.def; run the sign-off of $3 again"; exit 1; }; \
	done
	@$$(MAKE) --no-print-directory views-$1-files
	@echo "views-$1: views of $3 in $$(views_$1_out)"

views-$1-files: $$(views_$1_files)

$$(views_$1_out)/$3.gds: $2/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$$(views_$1_out)/$3.lef $$(views_$1_out)/$3_pins.csv $$(views_$1_out)/$3.v $$(views_$1_out)/$3.pg.v &: \
		$2/final.odb flow/views/abstract.tcl scripts/abstract_lef.py flow/settings.tcl
	@mkdir -p $$(@D)/logs
	@echo "views: abstract, pin table and netlists of $3"
	@$$(VIEWS_ENV) VIEWS_DATABASE=$(abspath $2/final.odb) VIEWS_NAME=$3 VIEWS_DIR=$$(abspath $$(@D)) \
	VIEWS_RAW_LEF=$$(abspath $$(@D))/logs/$3_raw.lef \
	$$(PNR_TOOL) -threads $$(VIEWS_THREADS) -no_splash -exit flow/views/abstract.tcl > $$(@D)/logs/abstract.log 2>&1 \
		|| { tail -n 20 $$(@D)/logs/abstract.log; exit 1; }
	@$$(PYTHON) scripts/abstract_lef.py --raw $$(@D)/logs/$3_raw.lef --tech $$(PNR_PLATFORM)/lef/sg13g2_tech.lef \
		--layers $$(VIEWS_OBSTRUCTED) --output $$(@D)/$3.lef

$$(views_$1_out)/$3_%.lib: $2/final.odb $5/%.spef flow/views/timing_model.tcl flow/views/libraries.tcl \
		$(VIEWS_SDC_SOURCE) $6 $(PNR_SDC_HELPER)
	@mkdir -p $$(@D)/logs
	@echo "views: timing model of $3 at $$*"
	@$$(VIEWS_ENV) SDC_FILES="$$(call views_sdc_files,func,$6)" VIEWS_DATABASE=$(abspath $2/final.odb) VIEWS_NAME=$3 \
	VIEWS_CORNER=$$* VIEWS_PERIOD=$4 VIEWS_SPEF=$(abspath $5)/$$*.spef VIEWS_MODEL=$$(abspath $$@) \
	$$(PNR_TOOL) -threads $$(VIEWS_THREADS) -no_splash -exit flow/views/timing_model.tcl > $$(@D)/logs/model_$$*.log 2>&1 \
		|| { rm -f $$@; tail -n 20 $$(@D)/logs/model_$$*.log; exit 1; }

$$(views_$1_out)/$3_%.spef: $5/%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

# The constraints are written by OpenROAD, which picks the register that the
# port budgets count from as the sign-off does.
$$(views_$1_out)/$3_%.sdc: $2/final.def $$(VIEWS_CORNERS:%=$5/%.spef) flow/views/constraints.tcl \
		flow/views/libraries.tcl $(VIEWS_SDC_SOURCE) $6 $(PNR_SDC_HELPER)
	@mkdir -p $$(@D)/logs
	@echo "views: $$* constraints of $3"
	@$$(VIEWS_ENV) SDC_FILES="$$(call views_sdc_files,$$*,$6)" VIEWS_DEF=$(abspath $2/final.def) VIEWS_MODE=$$* \
	VIEWS_PERIOD=$4 VIEWS_SPEF_DIR=$(abspath $5) VIEWS_SDC=$$(abspath $$@) \
	$$(VIEWS_OPENROAD) -threads $$(VIEWS_THREADS) -no_splash -exit flow/views/constraints.tcl > $$(@D)/logs/sdc_$$*.log 2>&1 \
		|| { rm -f $$@; tail -n 20 $$(@D)/logs/sdc_$$*.log; exit 1; }
endef

$(eval $(call views_rules,base,$(VIEWS_BASE_DB),$(VIEWS_BASE_NAME),$(VIEWS_BASE_PERIOD),$(VIEWS_BASE_SPEF)))
$(eval $(call views_rules,eco,$(VIEWS_ECO_DB),$(VIEWS_ECO_NAME),$(VIEWS_ECO_PERIOD),$(VIEWS_ECO_SPEF)))
$(eval $(call views_rules,eco130,$(VIEWS_ECO130_DB),$(VIEWS_ECO130_NAME),$(VIEWS_ECO130_PERIOD),$(VIEWS_ECO130_SPEF),$(VIEWS_ECO130_FUNC_SDC)))
$(eval $(call views_rules,compact,$(VIEWS_COMPACT_DB),$(VIEWS_COMPACT_NAME),$(VIEWS_COMPACT_PERIOD),$(VIEWS_COMPACT_SPEF)))
