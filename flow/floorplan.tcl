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
# Flops count at the size of their scan version, which they take before
# placement, so the outline holds the scan netlist.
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
if {$core_width eq {}} {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_width [expr {round(sqrt($core_area * $core_aspect) / $site_width) * $site_width}]
  set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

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

# Positions count from the core origin and are snapped to sites and rows,
# which also keeps them on the manufacturing grid.
proc place_sram {name x y orientation} {
  global core_margin_x core_margin_y site_width row_height
  set x [expr {$core_margin_x + round($x / $site_width) * $site_width}]
  set y [expr {$core_margin_y + floor($y / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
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
# Each pair faces a shared channel: the lower bank is mirrored so that its
# pins point north, the upper one keeps its pins south.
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
set control_left [expr {$staging_right + $control_gap}]
lassign [macro_size $reorder] reorder_width reorder_height
lassign [macro_size $stripe_table] stripe_width stripe_height
lassign [macro_size $free_list] free_width free_height
set reorder_y $staging_bottom
set stripe_y [expr {$reorder_y + $reorder_height + $control_channel}]
set free_y [expr {$stripe_y + $stripe_height + $control_channel}]
place_sram $reorder $control_left $reorder_y R0
place_sram $stripe_table $control_left $stripe_y R0
place_sram $free_list $control_left $free_y R0

# HALOS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNEL BLOCKAGES
# The spine and the middle of each pair channel stay free for the bank buses;
# the rows along each pin edge are left to the capture and holding registers.
create_blockage -soft -region [list \
  [expr {$core_margin_x + $spine_left + $macro_halo}] [expr {$core_margin_y + $staging_bottom}] \
  [expr {$core_margin_x + $spine_right - $macro_halo}] [expr {$core_margin_y + $core_height}]]
foreach channel [pair_channels] {
  lassign $channel x1 y1 x2 y2
  create_blockage -soft -region [list \
    $x1 [expr {$y1 + $macro_halo + $edge_register_depth}] \
    $x2 [expr {$y2 - $macro_halo - $edge_register_depth}]]
}

# CONTROL FIELD BLOCKAGES
# Only the channels under the stripe table and the free list take cells. The
# rest of the field, and the gap between it and the staging block, carry the
# routes between these channels and the band, because the reorder macro and
# the banks close Metal2 and Metal4 over their whole width.
proc block_core_region {x1 y1 x2 y2} {
  global core_margin_x core_margin_y
  create_blockage -soft -region [list [expr {$core_margin_x + $x1}] [expr {$core_margin_y + $y1}] \
    [expr {$core_margin_x + $x2}] [expr {$core_margin_y + $y2}]]
}
block_core_region $staging_right $staging_bottom $control_left $core_height
set reorder_top [expr {$reorder_y + $reorder_height}]
block_core_region [expr {$control_left + $reorder_width}] $reorder_y $core_width $core_height
block_core_region [expr {$control_left + $stripe_width}] $reorder_top \
  [expr {$control_left + $reorder_width}] $core_height
block_core_region [expr {$control_left + $free_width}] [expr {$stripe_y + $stripe_height}] \
  [expr {$control_left + $stripe_width}] $core_height
block_core_region $control_left [expr {$free_y + $free_height}] \
  [expr {$control_left + $free_width}] $core_height

# As in the pair channels, the rows along the pin edge of the stripe table
# and the free list are left to their registers.
block_core_region $control_left $reorder_top [expr {$control_left + $stripe_width}] \
  [expr {$stripe_y - $macro_halo - $edge_register_depth}]
block_core_region $control_left [expr {$stripe_y + $stripe_height}] [expr {$control_left + $free_width}] \
  [expr {$free_y - $macro_halo - $edge_register_depth}]

save_stage 1_floorplan
report_stage 1_floorplan

# REPORTS
set report [open $reports_dir/1_floorplan.rpt a]
puts $report [format "cell area at scan size   %10.1f um2" $cell_area]
puts $report [format "macro area               %10.1f um2" $macro_area]
puts $report [format "core                     %8.2f x %8.2f um" $core_width $core_height]
puts $report [format "die                      %8.2f x %8.2f um" $die_width $die_height]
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
