source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/clock_arrival.tcl
source $::env(FLOW_DIR)/summary.tcl

load_stage 9_route
set ::clock_tree_built 1
read_constraints $repair_period
set_wire_values

# VIEWS
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells $fill_cells $results_dir/final.v

# EXTRACTED TIMING
set spef $results_dir/final.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_corner_parasitics $spef
tee -file $reports_dir/final.rpt -quiet report_design_area
tee -file $reports_dir/final.rpt -append -quiet report_stage_timing
read_corner_parasitics $spef
report_summary final [list read_corner_parasitics $spef]
