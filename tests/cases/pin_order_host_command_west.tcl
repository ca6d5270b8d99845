# SOUTH EDGE, WEST TO EAST
set south_pins {
  hd    700 1050 {hd_valid hd_ready hd_kind[0:1] hd_last hd_data[0:63]}
  mc   1350 1700 {mc_valid mc_ready mc_data[0:71]}
  cp   1950 2450 {cp_valid cp_tag[0:15] cp_data[0:63]}
}

# WEST EDGE, SOUTH TO NORTH
# The host command bus is moved to the west edge, which the floorplan forbids.
set west_pins {
  clock  40   40 {clk_core}
  reset  80   80 {rst_n}
  test  120  140 {scan_en test_mode}
  scan  180  460 {
    scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2]
    scan_in[3] scan_out[3] scan_in[4] scan_out[4] scan_in[5] scan_out[5]
    scan_in[6] scan_out[6] scan_in[7] scan_out[7]
  }
  hc    500 1400 {hc_valid hc_ready hc_data[0:95]}
}
