# RELEASE STALL RUNS
# The bench's backpressure run ends with the release stall trials, which put
# hd_ready at 0 in one cycle around back-to-back releases, the decision cycles
# of two of them included. It runs in the simulator on every level's RTL, at
# 12 and at 24 stream entries: the RTL of rtl/ with the project's bench, and
# revision 1's and the low-power stepping's patched RTL with revision 1's
# bench. Each run must pass the bench with no failed assertion.
# release-stall-fails runs the same bench on rtl/ with the release latency
# check's watch started from the queue alone
# (tests/cases/release_stall_unmended.patch): that run must be refused, and
# must stop on the release latency assertion in exactly the four trials whose
# stall falls in a release's own cycle.
RELEASE_STALL_DIR ?= $(BUILD)/release-stall
RELEASE_STALL_PERIOD := 8.6957
RELEASE_STALL_BAD_CASE := tests/cases/release_stall_unmended.patch
RELEASE_STALL_ENTRIES := 12 24
RELEASE_STALL_CELLS := $(PDK)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(PDK)/sg13g2_stdcell/verilog/sg13g2_udp.v
RELEASE_STALL_SRAM_DIR := $(PDK)/sg13g2_sram/verilog
# Every level has the SRAMs of rtl/.
RELEASE_STALL_SRAMS = $(patsubst %,$(RELEASE_STALL_SRAM_DIR)/%.v,$(sort $(shell grep -ho 'RM_IHPSG13_[0-9A-Za-z_]*' $(RTL)))) \
	$(RELEASE_STALL_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(RELEASE_STALL_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Copies of the RTL and bench go to FOLDER, with the stream table's size set
# in both; a size that is not set in both stops the run.
# $(call release_stall_run,FOLDER,RTL,BENCH,ENTRIES)
release_stall_run = rm -rf $1 && mkdir -p $1/rtl $1/tb && cp $2 $1/rtl/ && cp $3 $1/tb/$(TOP)_tb.sv && \
	sed -i "s/^\(  parameter STREAM_ENTRIES = \)12\$$/\1$4/" $1/rtl/$(TOP).v && \
	sed -i "s/^\(  localparam int STREAM_ENTRIES = \)12;\$$/\1$4;/" $1/tb/$(TOP)_tb.sv && \
	grep -q "^  parameter STREAM_ENTRIES = $4\$$" $1/rtl/$(TOP).v && \
	grep -q "^  localparam int STREAM_ENTRIES = $4;\$$" $1/tb/$(TOP)_tb.sv && \
	{ printf '%s\n' $(RELEASE_STALL_SRAMS) $1/rtl/*.v $1/tb/$(TOP)_tb.sv; \
	  printf -- '-v %s\n' $(RELEASE_STALL_CELLS); } > $1/files.f && \
	{ $(SIM_TOOL) sim -f $1/files.f --top $(TOP)_tb --seed 1 +define+FUNCTIONAL -nospecify --timescale 1ns/1ps \
	  +test=backpressure +period_ns=$(RELEASE_STALL_PERIOD) > $1/backpressure.log 2>&1; echo $$? > $1/exit; }

.PHONY: release-stall release-stall-fails

release-stall: meco-sources lp-sources
	@for entries in $(RELEASE_STALL_ENTRIES); do \
	  for level in base meco lp; do \
	    case $$level in \
	      base) rtl="$(RTL)"; bench=$(MECO_BENCH) ;; \
	      meco) rtl="$(MECO_RTL)"; bench=$(MECO_TB) ;; \
	      lp) rtl="$(LP_RTL)"; bench=$(MECO_TB) ;; \
	    esac; \
	    folder=$(RELEASE_STALL_DIR)/$$level-$$entries; \
	    $(call release_stall_run,$$folder,$$rtl,$$bench,$$entries) || exit 1; \
	    $(PYTHON) tools/release_stall.py passes $$folder/backpressure.log $$folder/exit "$$level, $$entries entries" \
	      || exit 1; \
	  done; \
	done

release-stall-fails:
	@folder=$(RELEASE_STALL_DIR)/unmended; rm -rf $$folder.rtl && mkdir -p $$folder.rtl/rtl && cp $(RTL) $$folder.rtl/rtl/ && \
	  patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $$folder.rtl \
	    < $(RELEASE_STALL_BAD_CASE) > /dev/null && \
	  $(call release_stall_run,$$folder,$(RTL:rtl/%=$$folder.rtl/rtl/%),$(MECO_BENCH),12) && \
	  if $(PYTHON) tools/release_stall.py passes $$folder/backpressure.log $$folder/exit "unmended check"; then \
	    echo "release-stall-fails: $(RELEASE_STALL_BAD_CASE) was accepted"; exit 1; fi && \
	  $(PYTHON) tools/release_stall.py stops $$folder/backpressure.log $$folder/exit "unmended check" && \
	  echo "release-stall-fails: refused as expected"
