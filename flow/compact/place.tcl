source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl

load_stage 5_global
read_constraints $repair_period
set_dont_use $dont_use_cells
set_wire_values
estimate_parasitics -placement

# PORT STAGE REGIONS RELEASED
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# PORT BUFFERS
buffer_ports

# ELECTRICAL REPAIR
# This also builds the buffer tree of scan_en, which reaches every flop.
repair_design

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup

# SPARE CELLS
source $::env(FLOW_DIR)/spares.tcl

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 6_place
write_verilog $results_dir/6_place.v
report_stage 6_place
report_congestion_estimate 6_place
