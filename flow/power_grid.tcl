source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl

load_stage 3_scan
read_constraints $repair_period

# SUPPLY NETS
# The SRAM array supply is tied to the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $logic_strap_width \
  -pitch $logic_strap_pitch -offset $logic_strap_offset
add_pdn_stripe -grid core -layer $top_supply_layer -width $top_strap_width \
  -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 4}]
add_pdn_connect -grid core -layers [list Metal1 $top_supply_layer]
add_pdn_connect -grid core -layers [list Metal5 $top_supply_layer]

# SRAM GRID
# The SRAM supply pins run north to south on Metal4. Metal5 straps cross them
# over the whole macro and join the top straps of the core grid.
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $top_supply_layer]

pdngen

save_stage 4_grid
report_stage 4_grid

foreach net {VDD VSS} {
  tee -file $reports_dir/4_grid.rpt -append -quiet [list check_power_grid -net $net]
}
