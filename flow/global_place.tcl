source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl

load_stage 4_grid
read_constraints $repair_period
set_dont_use $dont_use_cells
set_wire_values

# FIRST PLACEMENT
global_placement -density $place_density

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl

# PLACEMENT WITH CHAINS
global_placement -incremental -timing_driven -density $place_density

save_stage 5_global
report_stage 5_global
report_congestion_estimate 5_global
