# LIBRARIES
set site_name CoreSite
set sram_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# TIMING
set base_period 8.6957                  ;# 115 MHz sign-off clock
set repair_period 8.33                  ;# synthesis and repairs aim at 120 MHz

# PARASITICS
# Capacitance at the sign-off's slow (maximum RC) and fast (minimum RC)
# corners over the extracted value, as the capacitance unit of its SPEF files
# states it (run route-02)
set rc_corner_scale {slow 1.12 fast 0.88}

# FLOORPLAN
set core_utilization 0.53               ;# standard cells at their scan size, plus SRAMs
set core_aspect 1.6                     ;# width over height
# Outline frozen with the RTL: die 2,723.52 x 1,712.34 um. Left empty, the
# core follows from the utilization above.
set core_width 2703.36
set core_height 1689.66
set core_margin_x 10.08                 ;# 21 sites
set core_margin_y 11.34                 ;# 3 rows
set site_width 0.48
set row_height 3.78
set macro_halo 20.0
set pair_channel 120.0                  ;# between the facing banks of a pair
set pair_gap 40.0                       ;# between the two pairs of a column
set spine_width 180.0
set staging_left 20.0                   ;# a route past the west banks and the volume table, clear of rows
set control_gap 120.0                   ;# a route from the band up between staging and control field
set control_channel 120.0               ;# under the stripe table and free list pins
set edge_register_depth 30.0            ;# rows kept open along each macro pin edge

# TRACKS
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# PINS
set pin_layer_south Metal2
set pin_layer_west Metal3

# ROUTING LAYERS
set min_routing_layer Metal2
set max_routing_layer Metal5
set top_supply_layer TopMetal1
set unused_layers {TopMetal2}
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_least_setup_slack -0.1        ;# ns at the repair period, for detailed routing to start
set antenna_cell sg13g2_antennanp
set antenna_margin 10                   ;# percent below the allowed ratios
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# POWER GRID
set rail_width 0.44
set top_strap_width 4.0
set top_strap_pitch 60.0
set sram_strap_width 3.0
set sram_strap_pitch 16.0               ;# two straps cross the 38.8 um VDD! pins of every bank
set sram_strap_offset 4.5               ;# no strap edge stops just short of a pin end
set logic_strap_width 2.0
set logic_strap_pitch 173.88             ;# 46 rows
set logic_strap_offset 43.47             ;# between two rails, clear of their vias to TopMetal1

# SCAN
set scan_chains 8
set scan_map {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set reset_sync_pattern *reset_sync*

# PLACEMENT
set place_density 0.55
set padded_register_pattern u_staging.state_*   ;# slot state flops, whose logic is padded
set logic_padding 1                     ;# sites

# CLOCK TREE
set clock_name clk_core
set cts_cluster_size 8                  ;# the Liberty fanout limit binds clock nets too
set cts_max_skew 0.15
set sram_clock_pin_names {A_CLK B_CLK}
set sram_clock_buffer sg13g2_buf_8
set sram_clock_lead 0.5                 ;# ahead of the flops at the macro pins, slow corner
set sram_clock_reach 900.0              ;# farthest tree driver from a macro's clock pins
set sram_clock_tries 12
set hold_margin 0.1                     ;# covers the SRAM input hold after extraction

# REPORTS
set detector_pattern u_stream_detect.entry* ;# the stream table registers
set report_paths 5                       ;# worst endpoints listed per path group
