# METAL-ONLY PATCH
# The patch's stages run on the released compact database: spare mapping,
# the router's design, the branches on Metal1 to Metal3, the splice into the
# released DEF, and the netlist, parasitics and timing of the result. The
# stamp holds every input's checksum and the router's version and thread
# count, and is rewritten only when that content changes.
MECO_DIR ?= $(BUILD)/meco
MECO_SYNTH_DIR ?= $(MECO_DIR)/synth
MECO_THREADS := 4
MECO_SCRIPTS := eco/meco/patch.txt eco/meco/netlist.py eco/meco/compare.py eco/meco/def_wires.py \
	eco/meco/map.py eco/meco/scratch.py eco/meco/route.tcl eco/meco/splice.py eco/meco/final.tcl
MECO_LEFS = $(PNR_GDS_LEFS)
MECO_LIBERTY := $(PNR_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MECO_START := $(BUILD)/compact/final

.PHONY: meco-final meco-route
meco-final: meco-sources $(MECO_DIR)/final.def $(MECO_DIR)/final.v $(MECO_DIR)/final.gds
meco-route: $(MECO_DIR)/final.def

$(MECO_DIR)/eco.sha256: $(MECO_SCRIPTS) $(MECO_START).def $(MECO_START).v $(MECO_SYNTH_DIR)/$(TOP).v \
		flow/compact/load.tcl flow/compact/settings.tcl $(PNR_COMMON)
	@mkdir -p $(@D)
	@{ echo "threads $(MECO_THREADS)"; $(PNR_TOOL) --version; \
	   sha256sum $^ $(MECO_LEFS) $(MECO_LIBERTY); } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(MECO_DIR)/changes.tsv $(MECO_DIR)/connections.json &: $(MECO_DIR)/eco.sha256
	@echo "meco: spares and branch points"
	cd eco/meco && $(PYTHON) map.py --patch patch.txt --netlist $(abspath $(MECO_START).v) \
		--def $(abspath $(MECO_START).def) --synth $(abspath $(MECO_SYNTH_DIR)/$(TOP).v) \
		--liberty $(MECO_LIBERTY) --lef $(MECO_LEFS) \
		--changes $(abspath $(MECO_DIR))/changes.tsv --connections $(abspath $(MECO_DIR))/connections.json \
		> $(abspath $(MECO_DIR))/map.log || { cat $(abspath $(MECO_DIR))/map.log; exit 1; }
	cat $(MECO_DIR)/map.log

$(MECO_DIR)/scratch.def $(MECO_DIR)/pruned.json &: $(MECO_DIR)/connections.json
	cd eco/meco && $(PYTHON) scratch.py --def $(abspath $(MECO_START).def) \
		--connections $(abspath $(MECO_DIR))/connections.json --lef $(MECO_LEFS) \
		--out $(abspath $(MECO_DIR))/scratch.def --pruned $(abspath $(MECO_DIR))/pruned.json

# Violations that the router reports between a branch and its own net, at
# the pin or wire piece where it leaves that net, are one net in the result.
# Any other violation of a branch stops the stage.
$(MECO_DIR)/routed.def: $(MECO_DIR)/scratch.def eco/meco/route.tcl
	@echo "meco: routing the branches"
	@mkdir -p $(MECO_DIR)/reports
	@rm -f $@
	cd $(MECO_DIR) && MECO_LEFS="$(MECO_LEFS)" MECO_SCRATCH_DEF=scratch.def MECO_REPORTS=reports \
	MECO_ROUTED_DEF=routed.def.partial $(PNR_TOOL) -threads $(MECO_THREADS) -no_splash -exit \
		$(CURDIR)/eco/meco/route.tcl > route.log 2>&1 || { tail -n 30 route.log; exit 1; }
	$(PYTHON) eco/meco/route_check.py --report $(MECO_DIR)/reports/route.drc.rpt
	mv $(MECO_DIR)/routed.def.partial $@

$(MECO_DIR)/final.def $(MECO_DIR)/wires.tsv &: $(MECO_DIR)/routed.def $(MECO_DIR)/pruned.json
	cd eco/meco && $(PYTHON) splice.py --def $(abspath $(MECO_START).def) --routed $(abspath $(MECO_DIR))/routed.def \
		--connections $(abspath $(MECO_DIR))/connections.json --pruned $(abspath $(MECO_DIR))/pruned.json \
		--lef $(MECO_LEFS) --out $(abspath $(MECO_DIR))/final.def --wires $(abspath $(MECO_DIR))/wires.tsv

$(MECO_DIR)/final.v $(MECO_DIR)/final.spef &: $(MECO_DIR)/final.def
	@echo "meco: netlist, parasitics and timing"
	FLOW_DIR=$(CURDIR)/flow/compact RESULTS_DIR=$(abspath $(MECO_DIR)) REPORTS_DIR=$(abspath $(MECO_DIR))/reports \
	DESIGN_NAME=$(TOP) SDC_FILE=$(abspath $(PNR_SDC)) PDK=$(PDK) PLATFORM_DIR=$(PNR_PLATFORM) \
	MECO_DEF=$(abspath $(MECO_DIR))/final.def \
	MECO_SPARES="$$(awk '!/^#/ && $$1 ~ /^spare_/ {print $$1}' $(MECO_DIR)/changes.tsv | sort -u | xargs)" \
	$(PNR_TOOL) -threads $(MECO_THREADS) -no_splash -exit eco/meco/final.tcl > $(MECO_DIR)/final.log 2>&1 \
		|| { tail -n 30 $(MECO_DIR)/final.log; exit 1; }
	head -n 12 $(MECO_DIR)/reports/final.rpt

$(MECO_DIR)/final.gds: $(MECO_DIR)/final.def flow/merge_gds.py $(PNR_GDS_CELLS) $(PNR_GDS_LEFS)
	@echo "gds: merging $@"
	@rm -f $@
	@mkdir -p $(@D)/logs
	$(GDS_TOOL) -b -zz -r flow/merge_gds.py -rd design=$(abspath $<) -rd output=$(abspath $@) \
		-rd tech=$(PNR_PLATFORM)/sg13g2.lyt -rd layer_map=$(PNR_PLATFORM)/sg13g2.map \
		-rd lefs="$(PNR_GDS_LEFS)" -rd cells="$(PNR_GDS_CELLS)" -rd top=$(TOP) \
		> $(@D)/logs/final_gds.log 2>&1 \
		|| { rm -f $@; tail -n 30 $(@D)/logs/final_gds.log; exit 1; }
