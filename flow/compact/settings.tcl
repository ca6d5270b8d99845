source [file dirname [file normalize [info script]]]/../settings.tcl

# TIMING
set base_period 8.3333                  ;# 120 MHz sign-off clock
set repair_period 8.2                   ;# setup repaired to at least 0.10 ns at 8.3333 ns

# PARASITICS
# The typical corner takes the extracted capacitance as it stands.
set rc_corner_scale {slow 1.12 fast 0.88 typ 1.0}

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

# CLOCK TREE
# The sign-off allows 150 ps of clock-pin slew at the typical corner.
set cts_cluster_diameter 100.0          ;# um, smaller than the reorder SRAM's height
set clock_slew_target 0.130             ;# ns at the typical corner
set clock_slew_buffer sg13g2_buf_4

# REGIONS
# Registers by unit or register stage, with one or more boxes in core
# coordinates (um) each. Logic in their fanin goes with them. The stream
# detector lost its rows in the band to the issuer, so it takes the rest of
# the band above the issuer and the field's south-west corner, where the slot
# logic has room to spare (41% in release 1.2).
set regions {
  front   {{0 15 560 380}}
    {u_cmd_front.* u_reset_sync.*}
  output  {{560 15 1150 290}}
    {u_reorder.gen_fifo* u_reorder.hd_* u_reorder.pipe_* u_reorder.readback_* u_staging.rel_data*}
  map     {{560 290 815 380} {815 290 1150 486}}
    {u_geom_map.*}
  slot    {{2110 315 2489.76 1000} {1789 700 2110 1000}}
    {u_staging.state_* u_staging.look_* u_staging.update_* u_staging.pending_* u_staging.push_*
     u_staging.complete_room* u_staging.drop_room* u_staging.event_* u_staging.track_*
     u_reorder.drop_* u_reorder.idle_* u_reorder.push_a_*}
  detect  {{1160 150 1789 486} {1789 315 2110 700}}
    {u_stream_detect.*}
  control {{1789 1000 2489.76 1067} {1909 1075 2067 1314} {1893 1314 2489.76 1400}}
    {u_prefetch_issue.* u_reorder.* u_free_list.*}
}

# PORT STAGES
# Rows at each port group's pins (x1 y1 x2 and the deepest strip, um in core
# coordinates) and the whole units that go with the stage. The issuer can't be
# split at its mc stage, so it comes whole, with the free list's pop queue.
# These regions stay through the timing-driven placement and go before repair.
set port_stage_density 0.5
set port_stage_regions {
  hc {80 15 520 150}  {}
  hd {680 15 1070 150} {}
  mc {1160 15 1789 300}
    {u_prefetch_issue.* u_free_list.entry_valid* u_free_list.queue_entry*}
  cp {1930 15 2470 36}  {}
}
set pin_stage_regions {hc_stage hd_stage mc_stage cp_stage}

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
