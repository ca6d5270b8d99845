# REVISION 1 SOURCES
# The frozen RTL and the locked testbench are copied into the build folder with
# the revision's patches applied, and the design description is rewritten to
# point at the copies.
PYTHON ?= python3
MECO_DIR ?= $(BUILD)/meco
MECO_RTL_DIR ?= $(MECO_DIR)/rtl
MECO_RTL ?= $(RTL:rtl/%=$(MECO_RTL_DIR)/%)
MECO_RTL_PATCH := eco/meco/rtl.patch
MECO_BENCH := tb/$(TOP)_tb.sv
MECO_TB := $(MECO_DIR)/$(MECO_BENCH)
MECO_TB_PATCH := eco/meco/tb.patch
MECO_DESIGN := $(MECO_DIR)/design.json
MECO_PLUSARGS := +test=age_off +test=revision
MECO_SIGNOFF := signoff/$(TOP)_compact_meco.toml

.PHONY: meco-sources meco-inputs meco-bench meco-age-off-fails

meco-sources: $(MECO_RTL) $(MECO_TB) $(MECO_DESIGN)

# Each stamp holds a checksum of what its copies are made from. It is rewritten
# only when that content changes, so a touched file rebuilds nothing.
meco_stamp = @mkdir -p $(@D); { $1; } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# The sources are patched in a work folder and moved over the copies only when
# every hunk applied. A hunk that does not apply exactly, or a patch that was
# applied already, stops make.
# $(call meco_patch,PATCH,WORK,FOLDER,SOURCES)
meco_patch = rm -rf $2 && mkdir -p $2/$3 && cp $4 $2/$3/ && \
	patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $2 < $1

$(MECO_DIR)/rtl.sha256: meco-inputs
	$(call meco_stamp,sha256sum $(RTL) $(MECO_RTL_PATCH))

$(MECO_DIR)/tb.sha256: meco-inputs
	$(call meco_stamp,sha256sum $(MECO_BENCH) $(MECO_TB_PATCH))

$(MECO_DIR)/design.sha256: meco-inputs
	$(call meco_stamp,sha256sum design.json; echo "$(MECO_RTL_DIR) $(MECO_TB) $(MECO_PLUSARGS)"; \
		echo "$$MECO_DESIGN_SCRIPT" | sha256sum)

$(MECO_RTL) &: $(MECO_DIR)/rtl.sha256
	$(call meco_patch,$(MECO_RTL_PATCH),$(MECO_DIR)/rtl.work,rtl,$(RTL))
	mkdir -p $(MECO_RTL_DIR)
	rm -f $(MECO_RTL_DIR)/*.v
	mv $(MECO_DIR)/rtl.work/rtl/*.v $(MECO_RTL_DIR)/
	rm -rf $(MECO_DIR)/rtl.work

$(MECO_TB): $(MECO_DIR)/tb.sha256
	$(call meco_patch,$(MECO_TB_PATCH),$(MECO_DIR)/tb.work,$(patsubst %/,%,$(dir $(MECO_BENCH))),$(MECO_BENCH))
	mkdir -p $(@D)
	mv $(MECO_DIR)/tb.work/$(MECO_BENCH) $@
	rm -rf $(MECO_DIR)/tb.work

# Every RTL file of design.json must lie in rtl/, and no new plusargs entry may
# be there already.
define MECO_DESIGN_SCRIPT
import json
import sys

source, target, rtl_dir, bench = sys.argv[1:5]
plusargs = sys.argv[5:]
with open(source) as handle:
    design = json.load(handle)
outside = [path for path in design["files"] if not path.startswith("rtl/")]
repeated = [entry for entry in plusargs if entry in design["bench"]["plusargs"]]
if outside or repeated:
    sys.exit(f"{source}: files outside rtl/ {outside}, plusargs already listed {repeated}")
design["files"] = [rtl_dir + path[len("rtl"):] for path in design["files"]]
design["bench"]["files"] = [bench]
design["bench"]["plusargs"] += plusargs
with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
endef
export MECO_DESIGN_SCRIPT

$(MECO_DESIGN): $(MECO_DIR)/design.sha256
	$(PYTHON) -c "$$MECO_DESIGN_SCRIPT" design.json $@.new $(MECO_RTL_DIR) $(MECO_TB) $(MECO_PLUSARGS)
	mv $@.new $@

# BENCH OF REVISION 1
meco-bench: meco-sources
	signoff run $(MECO_SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/meco-bench

# PATCHED BENCH ON REVISION 0
# The age_off run of the patched bench must fail on the frozen RTL and on the
# compact netlist, with exactly two mismatches: register 11 does not count the
# new stream, and entry 0 loses its stream to it.
MECO_SIM_DIR := $(MECO_DIR)/revision0
MECO_PERIOD := 8.3333
MECO_SRAM_DIR := $(PDK)/sg13g2_sram/verilog
MECO_SRAM_CORES := $(MECO_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(MECO_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
meco_srams = $(patsubst %,$(MECO_SRAM_DIR)/%.v,$(sort $(shell grep -ho 'RM_IHPSG13_[0-9A-Za-z_]*' $1))) $(MECO_SRAM_CORES)
MECO_NETLIST := $(BUILD)/compact/final.v
MECO_LIBERTY := $(PDK)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MECO_JOBS ?= 4

# The run must end with BENCH FAIL and show each expected mismatch once and no
# other. A run with no verdict fails the target as well.
# $(call meco_judge,FOLDER,TARGET,COMMAND)
meco_judge = start=$$(date +%s); \
	$3 +test=age_off +period_ns=$(MECO_PERIOD) > $1/age_off.log 2>&1; \
	seconds=$$(( $$(date +%s) - start )); \
	grep '^\[[0-9]*\] ERROR ' $1/age_off.log > $1/errors.txt; \
	if grep -q '^BENCH PASS' $1/age_off.log; then \
	  echo "$2: the age_off run passed on revision 0"; exit 1; fi; \
	if ! grep -q '^BENCH FAIL' $1/age_off.log; then \
	  echo "$2: the age_off run ended without a verdict"; tail -n 30 $1/age_off.log; exit 1; fi; \
	if [ $$(wc -l < $1/errors.txt) -ne 2 ] || ! grep -q '\] ERROR register 11 is ' $1/errors.txt \
	   || ! grep -q '\] ERROR entry 0 replaced ' $1/errors.txt; then \
	  echo "$2: the age_off run failed for another reason"; tail -n 30 $1/age_off.log; exit 1; fi; \
	cat $1/errors.txt; grep -h '^age step off' $1/age_off.log; \
	echo "$2: revision 0 refused as expected, run of $$seconds s"

# Kit cells in the RTL are modelled from the typical Liberty without delays,
# and SRAMs take the kit's models. The bench is built as the sign-off builds
# it and starts from a random state of every flop and memory.
$(MECO_SIM_DIR)/cells.v: $(MECO_LIBERTY) scripts/liberty_models.py
	mkdir -p $(@D)
	$(PYTHON) scripts/liberty_models.py $(MECO_LIBERTY) -o $@

meco-age-off-fails: $(MECO_TB) $(MECO_SIM_DIR)/cells.v
	rm -rf $(MECO_SIM_DIR)/rtl && mkdir -p $(MECO_SIM_DIR)/rtl
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
		--x-initial unique --x-assign unique -j $(MECO_JOBS) --build-jobs $(MECO_JOBS) \
		--top-module $(TOP)_tb -Mdir $(MECO_SIM_DIR)/rtl/obj $(call meco_srams,$(RTL)) $(MECO_SIM_DIR)/cells.v \
		$(RTL) $(MECO_TB) > $(MECO_SIM_DIR)/rtl/build.log 2>&1 || { tail -n 30 $(MECO_SIM_DIR)/rtl/build.log; exit 1; }
	@$(call meco_judge,$(MECO_SIM_DIR)/rtl,$@,$(MECO_SIM_DIR)/rtl/obj/V$(TOP)_tb +verilator+rand+reset+2 +verilator+seed+1)

# The same run on the compact netlist, meco-age-off-fails-netlist, is in tools/meco_sim.mk.
