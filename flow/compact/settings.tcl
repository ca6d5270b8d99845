source [file dirname [file normalize [info script]]]/../settings.tcl

# TIMING
set base_period 8.3333                  ;# 120 MHz sign-off clock
set repair_period 8.2                   ;# setup repaired to at least 0.10 ns at 8.3333 ns

# FLOORPLAN
# The outline is set in sites and rows: die 2,509.92 x 1,576.26 um (3,956,296 um2, 1.592:1).
set core_sites 5187
set core_rows 411
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_utilization {}
set control_channel 120.0               ;# under the stripe table pins
set corridor_width 100.0                ;# stripe table routes beside the free list
set reorder_lift 60.0                   ;# cp routes under the reorder SRAM

# PLACEMENT
set place_density 0.62

# REGIONS
# Registers by unit or register stage, with one or more boxes in core
# coordinates (um) each. Logic in their fanin goes with them.
set regions {
  front   {{0 15 560 380}}
    {u_cmd_front.* u_reset_sync.*}
  output  {{560 15 1150 290}}
    {u_reorder.gen_fifo* u_reorder.hd_* u_reorder.pipe_* u_reorder.readback_* u_staging.rel_data*}
  map     {{560 290 815 380} {815 290 1150 486}}
    {u_geom_map.*}
  slot    {{1789 315 2489.76 1000}}
    {u_staging.state_* u_staging.look_* u_staging.update_* u_staging.pending_* u_staging.push_*
     u_staging.complete_room* u_staging.drop_room* u_staging.event_* u_staging.track_*
     u_reorder.drop_* u_reorder.idle_* u_reorder.push_a_*}
  control {{1789 1000 2489.76 1067} {1909 1075 2067 1314} {1893 1314 2489.76 1400}}
    {u_prefetch_issue.* u_reorder.* u_free_list.*}
}

# SPARE CELLS
# One cluster: gates held with their inputs tied, and flops left to the clock
# tree with D and reset tied.
set spare_mix {
  sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_inv_2 2 sg13g2_buf_2 1
  sg13g2_mux2_1 1 sg13g2_a21oi_2 1 sg13g2_xor2_1 1 sg13g2_dfrbp_1 2
}
set spare_tie_high sg13g2_tiehi
set spare_tie_low sg13g2_tielo
set spare_prefix spare
set spare_columns 12                      ;# grid over the core
set spare_rows 8

# ROUTING LAYERS
set routing_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.1 Metal5 0.1}
