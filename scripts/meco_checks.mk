# REVISION 1 OF THE COMPACT DERIVATIVE
# The level's own checks read the revision 1 database in MECO_DIR, the
# compact database and the synthesis netlists, and write to MECO_CHECKS_DIR.
MECO_DIR ?= $(BUILD)/meco
MECO_CHECKS_DIR ?= $(MECO_DIR)_checks
MECO_PREREQ ?= $(if $(filter $(abspath $(BUILD)/meco),$(abspath $(MECO_DIR))),meco-final)
MECO_CHANGES = $(MECO_DIR)/changes.tsv
MECO_CASES_DIR = $(MECO_CHECKS_DIR)/cases
MECO_LEFS = $(PNR_GDS_LEFS)
MECO_EDIT = $(PYTHON) scripts/meco_edit.py

# $(call meco_case_netlist,CASE): the revision 1 netlist with a written case applied
meco_case_netlist = mkdir -p $(MECO_CASES_DIR) && $(MECO_EDIT) $(MECO_DIR)/final.v $(MECO_CASES_DIR)/$1.v \
	--edits tests/cases/meco_$1.txt --changes $(MECO_CASES_DIR)/$1.rows.tsv > $(MECO_CASES_DIR)/$1.edit.log

.PHONY: meco-footprint-fails meco-structure meco-structure-fails spare-report spare-report-fails \
	signoff-scripts-meco check-views-meco

# FOOTPRINT REFUSALS
# A register outside the change with its D turned must be refused as an
# extra point, and the compact netlist against itself for the two missing
# ones.
meco-footprint-fails: $(MECO_PREREQ)
	@mkdir -p $(MECO_FOOTPRINT_DIR)
	@$(call meco_case_netlist,footprint_extra_register)
	$(call meco_footprint_refusal,footprint_extra_register,$(MECO_CASES_DIR)/footprint_extra_register.v,u_staging.gen_bank[6].hold_data[46] differs but is not in)
	$(call meco_footprint_refusal,unchanged,$(PNR_COMPACT_DIR)/final.v,u_stream_detect.age_tick is expected to differ but does not)
	@echo "meco-footprint-fails: both cases refused for their own reason"

# STRUCTURE
MECO_STRUCTURE = $(PYTHON) scripts/meco_structure.py --before $(PNR_COMPACT_DIR)/final.v $(addprefix --lef ,$(MECO_LEFS))

meco-structure: $(MECO_PREREQ)
	@mkdir -p $(MECO_CHECKS_DIR)
	@status=0; $(MECO_STRUCTURE) --after $(MECO_DIR)/final.v --changes $(MECO_CHANGES) \
		> $(MECO_CHECKS_DIR)/structure.log 2>&1 || status=$$?; cat $(MECO_CHECKS_DIR)/structure.log; exit $$status

# $(call meco_structure_refusal,CASE,NETLIST,CHANGES,FAULT...)
define meco_structure_refusal
	@status=0; $(MECO_STRUCTURE) --after $2 --changes $3 > $(MECO_CASES_DIR)/$1.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "meco-structure-fails: $1 ended with status $$status, not 1"; \
	  cat $(MECO_CASES_DIR)/$1.log; exit 1; fi; \
	for fault in $4; do \
	  grep -q "^  fault: .*$$fault" $(MECO_CASES_DIR)/$1.log \
	    || { echo "meco-structure-fails: $1 was not refused for '$$fault'"; cat $(MECO_CASES_DIR)/$1.log; exit 1; }; \
	done
	@echo "$1: $$(grep '^MECO STRUCTURE FAIL' $(MECO_CASES_DIR)/$1.log)"; grep '^  fault' $(MECO_CASES_DIR)/$1.log
endef

# A spare taken off its tie with its output open, and a spare buffer in
# series on a net, each left out of the list, must be refused, and both must
# pass the equivalence footprint, which cannot see them. The open output and
# the foreign tie must also be refused with their pins in the list.
meco-structure-fails: $(MECO_PREREQ)
	@mkdir -p $(MECO_CASES_DIR) $(MECO_FOOTPRINT_DIR)
	@for case in spare_output_open spare_buffer_in_series spare_foreign_tie; do \
	  $(call meco_case_netlist,$$case) || exit 1; \
	  cat $(MECO_CHANGES) $(MECO_CASES_DIR)/$$case.rows.tsv > $(MECO_CASES_DIR)/$$case.listed.tsv; \
	done
	$(call meco_structure_refusal,spare_output_open,$(MECO_CASES_DIR)/spare_output_open.v,$(MECO_CHANGES),'spare_42_nand2_2_1/A moved .* not in the list' 'spare_42_nand2_2_1 is taken off its tie (A) but its output drives no load')
	$(call meco_structure_refusal,spare_buffer_in_series,$(MECO_CASES_DIR)/spare_buffer_in_series.v,$(MECO_CHANGES),'spare_42_buf_2_0/A moved .* not in the list' 'spare_42_buf_2_0/X moved .* not in the list' '_43763_/A1 moved .* not in the list')
	$(call meco_structure_refusal,spare_output_open_listed,$(MECO_CASES_DIR)/spare_output_open.v,$(MECO_CASES_DIR)/spare_output_open.listed.tsv,'spare_42_nand2_2_1 is taken off its tie (A) but its output drives no load')
	$(call meco_structure_refusal,spare_foreign_tie_listed,$(MECO_CASES_DIR)/spare_foreign_tie.v,$(MECO_CASES_DIR)/spare_foreign_tie.listed.tsv,'spare_42_nor2_2_1/A is on spare_41_low. a tie of another cluster')
	$(call meco_footprint_pass,spare_output_open,$(MECO_CASES_DIR)/spare_output_open.v)
	$(call meco_footprint_pass,spare_buffer_in_series,$(MECO_CASES_DIR)/spare_buffer_in_series.v)
	@echo "meco-structure-fails: every case refused for its own reason; the footprint passed the two unlisted edits"

# SPARE REPORT
# Spares taken and left per cluster, and every net of the change with its
# fanout, load and slew at the slow corner against the limits.
MECO_STDCELL_LIB = $(PNR_PLATFORM)/lib/sg13g2_stdcell
spare_report = SPARE_REPORT=$(abspath $1)/spare_report.txt SPARE_CHANGES=$3 SPARE_DEF=$2/final.def \
	SPARE_SLOW_SPEF=$2/final.slow.spef SPARE_FAST_SPEF=$2/final.fast.spef SPARE_LEFS="$(PNR_GDS_LEFS)" \
	SPARE_SLOW_LIBS="$(MECO_STDCELL_LIB)_slow_1p08V_125C.lib $(PNR_SRAMS:%=$(PDK)/sg13g2_sram/lib/%_slow_1p08V_125C.lib)" \
	SPARE_FAST_LIBS="$(MECO_STDCELL_LIB)_fast_1p32V_m40C.lib $(PNR_SRAMS:%=$(PDK)/sg13g2_sram/lib/%_fast_1p32V_m55C.lib)" \
	SPARE_PERIOD=8.3333 SPARE_SDC=constraints/$(TOP).sdc \
	$(OPENROAD) -no_splash -exit scripts/spare_report.tcl > $1/spare_report.log 2>&1

spare-report: $(MECO_PREREQ)
	@mkdir -p $(MECO_CHECKS_DIR)
	@for file in final.def final.slow.spef final.fast.spef changes.tsv; do \
	  test -s $(MECO_DIR)/$$file || { echo "FAIL spare report: no $(MECO_DIR)/$$file"; exit 1; }; \
	done
	@$(call spare_report,$(MECO_CHECKS_DIR),$(MECO_DIR),$(MECO_CHANGES)) \
		|| { grep -E '^(FAIL|Error)' $(MECO_CHECKS_DIR)/spare_report.log; exit 1; }
	@sed -n '/^spares left in total/,$$p' $(MECO_CHECKS_DIR)/spare_report.txt
	@grep '^PASS spare report' $(MECO_CHECKS_DIR)/spare_report.log

# $(call spare_refusal,CASE,DATABASE,CHANGES,FAIL LINE)
define spare_refusal
	@mkdir -p $(MECO_CASES_DIR)/$1
	@status=0; $(call spare_report,$(MECO_CASES_DIR)/$1,$2,$3) || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL spare report: $4' $(MECO_CASES_DIR)/$1/spare_report.log; then \
	  echo "spare-report-fails: $1 gave status $$status without '$4'"; \
	  grep -v '^\[INFO' $(MECO_CASES_DIR)/$1/spare_report.log | tail -n 20; exit 1; \
	fi
	@echo "$1: $$(grep '^FAIL' $(MECO_CASES_DIR)/$1/spare_report.log)"
endef

# A tapped net over fanout 8, a missing SPEF and a listed net that the
# database lacks must each stop the report.
meco_fanout_dir = $(MECO_CASES_DIR)/spare_fanout_over

spare-report-fails: $(MECO_PREREQ)
	@$(call meco_case_netlist,spare_fanout_over)
	@mkdir -p $(meco_fanout_dir)
	@cat $(MECO_CHANGES) $(MECO_CASES_DIR)/spare_fanout_over.rows.tsv > $(meco_fanout_dir)/changes.tsv
	@PLATFORM_DIR=$(PNR_PLATFORM) MECO_MACRO_LEFS="$(filter-out %_tech.lef %_stdcell.lef,$(PNR_GDS_LEFS))" \
	MECO_START_DEF=$(MECO_DIR)/final.def MECO_CHANGES=$(MECO_CASES_DIR)/spare_fanout_over.rows.tsv \
	MECO_DEF=$(meco_fanout_dir)/final.def MECO_SPEF=$(meco_fanout_dir)/final.slow.spef \
	$(OPENROAD) -no_splash -exit scripts/meco_mock.tcl > $(meco_fanout_dir)/edit.log 2>&1 \
		|| { grep -v '^\[INFO' $(meco_fanout_dir)/edit.log | tail -n 20; exit 1; }
	@cp $(meco_fanout_dir)/final.slow.spef $(meco_fanout_dir)/final.fast.spef
	$(call spare_refusal,spare_fanout_over,$(meco_fanout_dir),$(meco_fanout_dir)/changes.tsv,u_staging.gen_bank\[6\].capture_data\[46\] has a fanout of 10)
	@mkdir -p $(MECO_CASES_DIR)/no_spef
	@ln -sf $(abspath $(MECO_DIR)/final.def) $(MECO_CASES_DIR)/no_spef/final.def
	@ln -sf $(abspath $(MECO_DIR)/final.slow.spef) $(MECO_CASES_DIR)/no_spef/final.slow.spef
	@rm -f $(MECO_CASES_DIR)/no_spef/final.fast.spef
	$(call spare_refusal,no_spef,$(MECO_CASES_DIR)/no_spef,$(MECO_CHANGES),.*final.fast.spef)
	@{ cat $(MECO_CHANGES); printf 'spare_42_inv_2_1\tA\tspare_42_low\tmeco_missing_net\n'; } > $(MECO_CASES_DIR)/missing_net.tsv
	$(call spare_refusal,missing_net,$(MECO_DIR),$(MECO_CASES_DIR)/missing_net.tsv,no net meco_missing_net)
	@echo "spare-report-fails: every case refused for its own reason"

# VIEWS
check-views-meco: views-meco
	$(VIEWS_CHECK) $(call views_check_args,$(VIEWS_MECO_DB),$(VIEWS_MECO_NAME),$(VIEWS_MECO_PERIOD),$(VIEWS_MECO_SPEF)) \
		--work $(VIEWS_DIR)/check/$(VIEWS_MECO_NAME)

# LEVEL CHECKS
# The compact level's checks on the revision 1 database, its clock sinks
# held to the compact database's, and the ECO's own checks with their
# refusals.
MECO_CLOCK_BASE_DIR = $(MECO_CHECKS_DIR)/clock_compact

# The ECO stage's files are taken as they stand, so that no check rebuilds them
MECO_HOLD = $(foreach file,final.v final.def final.gds,-o $(MECO_DIR)/$(file))

signoff-scripts-meco: $(MECO_PREREQ)
	FLOORPLAN_START_REPORT=$(abspath $(PNR_COMPACT_DIR))/reports/1_floorplan.rpt FLOORPLAN_USED_SPARES=$(MECO_CHANGES) \
	$(MAKE) $(MECO_HOLD) check-floorplan-compact FLOORPLAN_DEF=$(MECO_DIR)/final.def \
		FLOORPLAN_COMPACT_LOG=$(MECO_CHECKS_DIR)/check_floorplan.log
	@mkdir -p $(MECO_CLOCK_BASE_DIR)
	$(call clock_report,$(PNR_COMPACT_DIR)/final.def,$(MECO_CLOCK_BASE_DIR),) \
		|| { grep -v '^\[INFO' $(MECO_CLOCK_BASE_DIR)/clock_report.log | tail -n 40; exit 1; }
	$(MAKE) $(MECO_HOLD) clock-report CLOCK_DEF=$(MECO_DIR)/final.def CLOCK_DIR=$(MECO_CHECKS_DIR)/clock \
		CLOCK_BASE=$(MECO_CLOCK_BASE_DIR)/sinks.tsv
	$(MAKE) $(MECO_HOLD) scan-shift-compact SCAN_NETLIST=$(MECO_DIR)/final.v \
		SCAN_STITCH_LOG=$(PNR_COMPACT_DIR)/logs/5_global.log SCAN_DIR=$(MECO_CHECKS_DIR)/scan
	$(MAKE) $(MECO_HOLD) meco-footprint meco-footprint-fails
	$(MAKE) $(MECO_HOLD) meco-structure meco-structure-fails
	$(MAKE) $(MECO_HOLD) spare-report spare-report-fails
	$(MAKE) $(MECO_HOLD) meco-paths meco-paths-fails meco-route-check-fails meco-splice-fails
	$(MAKE) $(MECO_HOLD) views-meco-database
	$(MAKE) $(MECO_HOLD) views-meco check-views-meco

# The branch check must refuse a branch that meets another net, here VDD.
.PHONY: meco-route-check-fails
meco-route-check-fails:
	@mkdir -p $(BUILD)
	@if $(PYTHON) eco/meco/route_check.py --report tests/cases/meco_route_foreign_violation.rpt \
	    > $(BUILD)/meco_route_check_bad.log 2>&1; then \
	  echo "meco-route-check-fails: tests/cases/meco_route_foreign_violation.rpt was accepted"; exit 1; fi
	@grep -q 'Metal Spacing: net:VDD net:meco_branch_0___21074_' $(BUILD)/meco_route_check_bad.log \
		|| { cat $(BUILD)/meco_route_check_bad.log; exit 1; }
	@tail -n 1 $(BUILD)/meco_route_check_bad.log
	@echo "meco-route-check-fails: refused as expected"

# PICTURES
# The two areas that the patch touches: the front end's read-back with the
# revision decode, and the detector's age tick.
MECO_IMAGE_DIR ?= $(MECO_DIR)/images
MECO_IMAGE_AREAS = $(MECO_IMAGE_DIR)/front.png "80 170 360 330" $(MECO_IMAGE_DIR)/detector.png "1110 90 1270 320"

.PHONY: meco-image
meco-image: $(MECO_PREREQ)
	@mkdir -p $(MECO_IMAGE_DIR)
	PDK=$(PDK) PLATFORM_DIR=$(FLOORPLAN_PLATFORM) LAYOUT_DEF=$(MECO_DIR)/final.def MECO_CHANGES=$(MECO_CHANGES) \
	MECO_IMAGE_AREAS='$(MECO_IMAGE_AREAS)' QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -gui -no_splash -exit scripts/meco_image.tcl > $(MECO_IMAGE_DIR)/image.log 2>&1 \
		|| { tail -n 20 $(MECO_IMAGE_DIR)/image.log; exit 1; }
	@grep '^meco image' $(MECO_IMAGE_DIR)/image.log

# PATHS THROUGH THE SPARES
# The worst setup and hold path through each spare, at slow and fast, from
# the patch stage's timing; a report that can't be read stops it.
.PHONY: meco-paths meco-paths-fails
meco-paths: $(MECO_PREREQ)
	$(PYTHON) scripts/meco_paths.py --report $(MECO_DIR)/reports/final.rpt --out $(MECO_DIR)/spare_paths.tsv

meco-paths-fails:
	@mkdir -p $(BUILD)
	@if $(PYTHON) scripts/meco_paths.py --report tests/cases/meco_paths_unparsed.rpt --out $(BUILD)/meco_paths_bad.tsv \
	    > $(BUILD)/meco_paths_bad.log 2>&1; then \
	  echo "meco-paths-fails: tests/cases/meco_paths_unparsed.rpt was accepted"; exit 1; fi
	@grep -q 'unparsed path' $(BUILD)/meco_paths_bad.log || { cat $(BUILD)/meco_paths_bad.log; exit 1; }
	@echo "meco-paths-fails: refused as expected"

# The splice must refuse a changed net that no longer joins all its pins by
# overlapping shapes: the cut-back of run meco-01.
.PHONY: meco-splice-fails
meco-splice-fails: $(MECO_PREREQ)
	@mkdir -p $(MECO_CASES_DIR)
	$(PYTHON) scripts/meco_splice_case.py --pruned $(MECO_DIR)/pruned.json --case tests/cases/meco_splice_piece_cut.txt \
		--out $(MECO_CASES_DIR)/splice_pruned.json
	@if cd eco/meco && $(PYTHON) splice.py --def $(abspath $(BUILD)/compact/final.def) \
	    --routed $(abspath $(MECO_DIR))/routed.def --connections $(abspath $(MECO_DIR))/connections.json \
	    --pruned $(abspath $(MECO_CASES_DIR))/splice_pruned.json --lef $(MECO_LEFS) \
	    --out $(abspath $(MECO_CASES_DIR))/splice.def --wires $(abspath $(MECO_CASES_DIR))/splice_wires.tsv \
	    > $(abspath $(MECO_CASES_DIR))/splice.log 2>&1; then \
	  echo "meco-splice-fails: tests/cases/meco_splice_piece_cut.txt was accepted"; exit 1; fi
	@grep -q 'spare_03_low: its pins and wires are not one piece' $(MECO_CASES_DIR)/splice.log \
		|| { cat $(MECO_CASES_DIR)/splice.log; exit 1; }
	@grep 'splice:' $(MECO_CASES_DIR)/splice.log
	@echo "meco-splice-fails: refused as expected"
