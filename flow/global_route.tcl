source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/clock_arrival.tcl
source $::env(FLOW_DIR)/summary.tcl

load_stage 7_cts
set ::clock_tree_built 1
read_constraints $repair_period
set_dont_use $dont_use_cells
set_wire_values

# LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Without -allow_congestion a route that overflows stops the stage. The
# congestion report names the crowded gcells.
set congestion_file $reports_dir/8_groute.congestion.rpt
file delete $congestion_file
global_route -congestion_report_file $congestion_file -verbose

# TIMING REPAIR ON ROUTES
estimate_parasitics -global_routing
tee -file $reports_dir/8_groute.rpt -quiet [list puts "BEFORE REPAIR ON ROUTES"]
tee -file $reports_dir/8_groute.rpt -append -quiet {report_worst_slack -max -digits 3}
tee -file $reports_dir/8_groute.rpt -append -quiet {report_worst_slack -min -digits 3}
tee -file $reports_dir/8_groute.rpt -append -quiet {report_tns -digits 3}
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ANTENNAS
estimate_parasitics -global_routing
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
tee -file $reports_dir/8_groute.rpt -append -quiet [list check_antennas -report_file $reports_dir/8_groute.antenna.rpt]

save_stage 8_groute
estimate_parasitics -global_routing
tee -file $reports_dir/8_groute.rpt -append -quiet report_stage_timing
report_summary 8_groute {estimate_parasitics -global_routing}

# READY FOR DETAILED ROUTING
# Detailed routing starts only from routes on which setup at the repair period
# is nearly met and hold is met at both corners.
set setup_slack [worst_slack max slow]
set hold_slack [expr {min([worst_slack min fast], [worst_slack min slow])}]
if {$setup_slack < $route_least_setup_slack || $hold_slack < 0.0} {
  error [format "global routes leave setup %.3f ns and hold %.3f ns, short of %.3f and 0 ns" \
           $setup_slack $hold_slack $route_least_setup_slack]
}
