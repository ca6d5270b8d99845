source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl

load_stage 8_groute
set ::clock_tree_built 1
read_constraints $repair_period
set_dont_use $dont_use_cells
set_wire_values
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# FILL
# Plain fill cells only, because the decap cells break rule M1.b next to
# some neighbours.
filler_placement $fill_cells
check_placement -verbose
global_connect

# DETAILED ROUTE
detailed_route -output_drc $reports_dir/9_route.drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
set violations [detailed_route_num_drvs]
tee -file $reports_dir/9_route.rpt -quiet [list puts "router violations $violations"]
tee -file $reports_dir/9_route.rpt -append -quiet [list check_antennas -report_file $reports_dir/9_route.antenna.rpt]
tee -file $reports_dir/9_route.rpt -append -quiet check_wiring

save_stage 9_route
