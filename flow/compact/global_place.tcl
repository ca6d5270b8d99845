source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl

load_stage 4_grid
read_constraints $repair_period
set_dont_use $dont_use_cells
set_wire_values

# PADDING OF THE SLOT STATE LOGIC
# The 1,024 slot state flops of the staging unit and the lookup and update
# logic around them are mostly wide multiplexers, with more wire per cell area
# than the rest of the band. Their cells keep a free site beside them, so that
# the cluster spreads and leaves tracks for its own wires.
set state_flops [get_cells -filter "is_sequential == 1" $padded_register_pattern]
set state_logic {}
foreach cell [concat [get_fanout -from [get_pins -of_objects $state_flops -filter "direction == output"] -flat -only_cells] \
                [get_fanin -to [get_pins -of_objects $state_flops -filter "direction == input"] -flat -only_cells]] {
  if {![get_property $cell is_sequential]} {
    dict set state_logic [get_full_name $cell] 1
  }
}
set_placement_padding -instances [get_cells [dict keys $state_logic]] -right $logic_padding
puts "padded [dict size $state_logic] cells around [llength $state_flops] slot state flops"

# REGIONS
source $::env(FLOW_DIR)/regions.tcl

# FIRST PLACEMENT
global_placement -density $place_density

# REGIONS RELEASED
# Timing-driven placement adds buffers that join no region, and the placer
# keeps them out of every region's box, so the regions go before it, but for
# the port stages' small ones. Cells go on from where the regions put them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[$group getName] ni $pin_stage_regions} {
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  if {[$region getName] ni $pin_stage_regions} {
    odb::dbRegion_destroy $region
  }
}

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl

# PLACEMENT WITH CHAINS
global_placement -incremental -timing_driven -routability_driven -density $place_density

save_stage 5_global
report_stage 5_global
report_congestion_estimate 5_global
