# The patched database's netlist, parasitics and timing, with the compact
# flow's libraries, corners and reports.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl

read_physical_libraries
read_def $::env(MECO_DEF)
set ::clock_tree_built 1
read_constraints 8.3333 func
set_wire_values

# VIEWS
write_verilog -remove_cells $fill_cells $results_dir/final.v

# EXTRACTED TIMING
set spef $results_dir/final.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_corner_parasitics $spef

set report $reports_dir/final.rpt
tee -file $report -quiet {report_worst_slack -max -digits 3}
tee -file $report -append -quiet {report_worst_slack -min -digits 3}
tee -file $report -append -quiet {report_tns -digits 3}

# PATHS THROUGH THE SPARES
# The worst setup path at the slow corner and the worst hold path at the fast
# corner through each spare that the patch uses.
foreach spare [split $::env(MECO_SPARES)] {
  set output [get_pins -of_objects [get_cells $spare] -filter "direction == output"]
  tee -file $report -append -quiet [list report_checks -through $output -path_delay max -corner slow \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3]
  tee -file $report -append -quiet [list report_checks -through $output -path_delay min -corner fast \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3]
}
tee -file $reports_dir/antenna.rpt -quiet [list check_antennas -report_file $reports_dir/antenna_detail.rpt]
