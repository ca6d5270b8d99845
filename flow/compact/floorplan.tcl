source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl

read_physical_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints $repair_period
set_dont_use $dont_use_cells
set_wire_values

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA
# Flops count at the size of their scan version.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[dict exists $scan_map [$master getName]]} {
    set master [$db findMaster [dict get $scan_map [$master getName]]]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# OUTLINE
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
if {[llength [$block getRows]] != $core_rows
    || [[lindex [$block getRows] 0] getSiteCount] != $core_sites} {
  error "the core has [llength [$block getRows]] rows of [[lindex [$block getRows] 0] getSiteCount] sites"
}

# TRACKS
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks $top_supply_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# MACROS BY KIND
proc macros_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set banks [macros_of RM_IHPSG13_1P_512x64*]
set volume_table [macros_of RM_IHPSG13_1P_64x64*]
set reorder [macros_of RM_IHPSG13_2P_512x32*]
set stripe_table [macros_of RM_IHPSG13_1P_256x48*]
set free_list [macros_of RM_IHPSG13_2P_512x16*]
if {[llength $banks] != 8 || [llength $volume_table] != 1 || [llength $reorder] != 1
    || [llength $stripe_table] != 1 || [llength $free_list] != 1} {
  error "expected 8 banks and one each of the other SRAMs, found $banks $volume_table $reorder $stripe_table $free_list"
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Positions count from the core origin and are snapped to sites and rows.
proc place_sram {name x y orientation} {
  global core_margin_x core_margin_y site_width row_height
  set x [expr {$core_margin_x + round($x / $site_width) * $site_width}]
  set y [expr {$core_margin_y + floor($y / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

proc snap_x {x} {
  global site_width
  return [expr {floor($x / $site_width + 1e-6) * $site_width}]
}

lassign [macro_size [lindex $banks 0]] bank_width bank_height
set pair_height [expr {2 * $bank_height + $pair_channel}]
set staging_height [expr {2 * $pair_height + $pair_gap}]
set staging_bottom [expr {$core_height - $staging_height}]
set band_top [expr {$staging_bottom - $macro_halo}]
set spine_left [expr {$staging_left + $bank_width}]
set spine_right [expr {$spine_left + $spine_width}]
set staging_right [expr {$spine_right + $bank_width}]

# STAGING BANKS
# As in the base: facing pairs, the lower bank mirrored with its pins north.
set index 0
foreach column_x [list $staging_left $spine_right] {
  foreach pair_y [list $staging_bottom [expr {$staging_bottom + $pair_height + $pair_gap}]] {
    place_sram [lindex $banks $index] $column_x $pair_y MX
    place_sram [lindex $banks [expr {$index + 1}]] $column_x \
      [expr {$pair_y + $bank_height + $pair_channel}] R0
    incr index 2
  }
}

# VOLUME TABLE
lassign [macro_size $volume_table] volume_width volume_height
place_sram $volume_table $staging_left [expr {$band_top - $volume_height}] R0

# CONTROL FIELD
# The reorder SRAM stands at the east end of the band, mirrored so that its
# pins face north into the field above it, where the slot state and the
# reorder's head logic are placed. The cp pins' routes pass under it. The
# free list and the stripe table stand above the field, flush with the east
# edge, with their pins south; the stripe table's nets pass the free list on
# its west side.
lassign [macro_size $reorder] reorder_width reorder_height
lassign [macro_size $stripe_table] stripe_width stripe_height
lassign [macro_size $free_list] free_width free_height
set reorder_x [snap_x [expr {$core_width - $reorder_width}]]
set stripe_x [snap_x [expr {$core_width - $stripe_width}]]
set free_x [snap_x [expr {$core_width - $free_width}]]
set stripe_y [expr {$core_height - $stripe_height}]
set free_y [expr {$stripe_y - $control_channel - $free_height}]
place_sram $reorder $reorder_x $reorder_lift MX
place_sram $stripe_table $stripe_x $stripe_y R0
place_sram $free_list $free_x $free_y R0

# HALOS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNEL BLOCKAGES
# The spine and the middle of each pair channel stay free for the bank buses.
proc block_core_region {x1 y1 x2 y2} {
  global core_margin_x core_margin_y
  create_blockage -soft -region [list [expr {$core_margin_x + $x1}] [expr {$core_margin_y + $y1}] \
    [expr {$core_margin_x + $x2}] [expr {$core_margin_y + $y2}]]
}
block_core_region [expr {$spine_left + $macro_halo}] $staging_bottom \
  [expr {$spine_right - $macro_halo}] $core_height
foreach channel [pair_channels] {
  lassign $channel x1 y1 x2 y2
  create_blockage -soft -region [list \
    $x1 [expr {$y1 + $macro_halo + $edge_register_depth}] \
    $x2 [expr {$y2 - $macro_halo - $edge_register_depth}]]
}

# The stripe table's nets run down beside the free list.
block_core_region [expr {$staging_right + $macro_halo}] $free_y \
  [expr {$staging_right + $macro_halo + $corridor_width}] [expr {$stripe_y - $macro_halo}]

save_stage 1_floorplan
report_stage 1_floorplan

# REPORTS
set report [open $reports_dir/1_floorplan.rpt a]
puts $report [format "cell area at scan size   %10.1f um2" $cell_area]
puts $report [format "macro area               %10.1f um2" $macro_area]
puts $report [format "core                     %8.2f x %8.2f um (%d sites x %d rows)" \
  $core_width $core_height $core_sites $core_rows]
puts $report [format "die                      %8.2f x %8.2f um, %.0f um2, aspect %.4f" \
  $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
puts $report [format "starting utilization     %10.1f %%" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "band top                 %10.2f um" [expr {$core_margin_y + $band_top}]]
foreach name [concat $banks $volume_table $reorder $stripe_table $free_list] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts $report [format "%-40s %-4s %9.2f %9.2f %9.2f %9.2f" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $report
