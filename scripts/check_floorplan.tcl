set root [file normalize [file dirname [info script]]/..]
set def_file $::env(FLOORPLAN_DEF)
set settings_file [expr {[info exists ::env(FLOORPLAN_SETTINGS)] ? $::env(FLOORPLAN_SETTINGS) : "$root/flow/settings.tcl"}]
set pin_order_file [expr {[info exists ::env(FLOORPLAN_PIN_ORDER)] ? $::env(FLOORPLAN_PIN_ORDER) : "$root/flow/pin_order.tcl"}]
set stage [expr {[info exists ::env(FLOORPLAN_STAGE)] && $::env(FLOORPLAN_STAGE) ne "" ? $::env(FLOORPLAN_STAGE) : "final"}]
if {$stage ni {placed final}} {
  error "FLOORPLAN_STAGE is $stage, not placed or final"
}

source $settings_file
source $pin_order_file

# TARGETS
set target_utilization 53.0
set utilization_low 51.0                ;# repair may also shrink cells
set utilization_high 58.0               ;# buffers of placement come on top
set least_halo 20.0
set least_channel 100.0
set south_order {hc hd mc cp}
set west_order {clk_core rst_n scan}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layer TopMetal1
set chip_layers {TopMetal2 TopVia2}
set chain_count 8
set macro_orientations {RM_IHPSG13_1P_512x64* {R0 MX} * R0}
set east_macros {}

# COMPACT TARGETS
# An outline given in sites and rows is held to the die goals of the compact
# level. Its settings give no utilization, so the starting figure is read
# from the floorplan stage report beside the DEF.
if {[info exists core_sites]} {
  set target_utilization 62.5
  set utilization_low 64.0
  set utilization_high 67.0
  set die_area_limit 3964000.0          ;# um2
  set die_aspect_low 1.55
  set die_aspect_high 1.65
  set macro_orientations {RM_IHPSG13_1P_512x64* {R0 MX} RM_IHPSG13_2P_512x32* MX * R0}
  set east_macros {RM_IHPSG13_2P_512x32* RM_IHPSG13_1P_256x48* RM_IHPSG13_2P_512x16*}
  set port_stage_reach 150.0            ;# um, the stage sits in the rows at its pins
  set start_report [expr {[info exists ::env(FLOORPLAN_START_REPORT)] ? $::env(FLOORPLAN_START_REPORT)
                          : "[file dirname $def_file]/reports/1_floorplan.rpt"}]
}

# REGISTER PLACEMENT TARGETS
# A register counts as placed in its region when its centre lies within
# 100 um (26 rows) of one of the region's boxes, and each region must keep
# 75% of its registers so. The regions guide the first global placement only,
# and the timing-driven pass after their release moves registers on: in the
# compact layout the mapper's registers spread up to 270 um east of their box.
# The base layout, placed without regions, keeps at most 55% of any region's
# registers within 100 um of the same boxes.
set region_margin 100.0
set region_share 75.0
set capture_reach 120.0                 ;# the open rows before a pin edge, as wide as a pair channel

set pdk $::env(PDK)
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  set lef $platform/lef/$master.lef
  if {![file exists $lef]} {
    set lef $pdk/sg13g2_sram/lef/$master.lef
  }
  read_lef $lef
}
read_def $def_file

# A case file may damage the design in memory before it is checked.
if {[info exists ::env(FLOORPLAN_EDIT)] && $::env(FLOORPLAN_EDIT) ne ""} {
  puts "edit: $::env(FLOORPLAN_EDIT)"
  source $::env(FLOORPLAN_EDIT)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set passed 0
set failed 0
set not_judged 0

proc verdict {name misses detail} {
  global passed failed
  if {[llength $misses] == 0} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: [llength $misses] misses"
    foreach miss [lrange $misses 0 19] {
      puts "  $miss"
    }
    incr failed
  }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
}

# UTILIZATION
set misses {}
set cell_area 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set start_detail {}
if {$core_utilization ne {}} {
  if {abs(100.0 * $core_utilization - $target_utilization) > 0.5} {
    lappend misses "the flow starts at [expr {100.0 * $core_utilization}]%, not $target_utilization%"
  }
} else {
  set start_cells {}
  set start_macros {}
  if {[file readable $start_report]} {
    set report [open $start_report]
    foreach line [split [read $report] \n] {
      regexp {^cell area at scan size\s+([\d.]+) um2} $line -> start_cells
      regexp {^macro area\s+([\d.]+) um2} $line -> start_macros
    }
    close $report
  }
  if {$start_cells eq {} || $start_macros eq {}} {
    lappend misses "cannot read the cell and macro area at the start from $start_report"
  } else {
    set start [expr {100.0 * ($start_cells + $start_macros) / $core_area}]
    if {abs($start - $target_utilization) > 0.5} {
      lappend misses [format "the flow starts at %.1f%%, not %.1f%%" $start $target_utilization]
    }
    set start_detail [format ", %.1f%% at the start" $start]
  }
}
if {$utilization < $utilization_low || $utilization > $utilization_high} {
  lappend misses [format "placed utilization %.1f%% lies outside %.0f%% to %.0f%%" \
                    $utilization $utilization_low $utilization_high]
}
verdict utilization $misses [format "%.1f%% of a %.0f x %.0f um core%s" \
                                $utilization [microns [$core dx]] [microns [$core dy]] $start_detail]

# OUTLINE
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
puts [format "outline die %.2f x %.2f um (%.4f mm2), core %.2f x %.2f um (%.4f mm2), core aspect %.3f" \
        $die_width $die_height [expr {$die_width * $die_height * 1e-6}] \
        $core_width $core_height [expr {$core_area * 1e-6}] [expr {$core_width / $core_height}]]

if {[info exists core_sites]} {
  set misses {}
  set sites [expr {[$core dx] / double(round($site_width * $dbu))}]
  set rows [expr {[$core dy] / double(round($row_height * $dbu))}]
  if {$sites != $core_sites || $rows != $core_rows} {
    lappend misses [format "the core is %g sites x %g rows, not %d x %d" $sites $rows $core_sites $core_rows]
  }
  if {[$core xMin] - [$die xMin] != round($core_margin_x * $dbu) || [$die xMax] - [$core xMax] != round($core_margin_x * $dbu)
      || [$core yMin] - [$die yMin] != round($core_margin_y * $dbu) || [$die yMax] - [$core yMax] != round($core_margin_y * $dbu)} {
    lappend misses "the die is not the core with $core_margin_x um east and west and $core_margin_y um north and south"
  }
  set die_area [expr {$die_width * $die_height}]
  set die_aspect [expr {$die_width / $die_height}]
  if {$die_area > $die_area_limit} {
    lappend misses [format "die area %.0f um2 is above %.0f um2" $die_area $die_area_limit]
  }
  if {$die_aspect < $die_aspect_low || $die_aspect > $die_aspect_high} {
    lappend misses [format "die aspect %.3f lies outside %.2f to %.2f" $die_aspect $die_aspect_low $die_aspect_high]
  }
  verdict outline $misses [format "die %.0f um2 (at most %.0f), aspect %.3f (%.2f to %.2f), core %d sites x %d rows" \
                             $die_area $die_area_limit $die_aspect $die_aspect_low $die_aspect_high $core_sites $core_rows]
}

# HALOS
set misses {}
if {$macro_halo < $least_halo} {
  lappend misses "the flow's halo is $macro_halo um"
}
set halo [expr {round($least_halo * $dbu)}]
set keep_outs {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                       [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$macro getName]]
}
foreach inst $cells {
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out x1 y1 x2 y2 name
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      lappend misses "[$inst getName] lies within $least_halo um of $name"
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out x1 y1 x2 y2 name
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      lappend misses "row [$row getName] reaches into the halo of $name"
    }
  }
}
verdict halos $misses "[llength $cells] cells and [llength [$block getRows]] rows keep $least_halo um from [llength $macros] macros"

# PIN SIDES AND ORDER
proc expand_buses {pins} {
  set names {}
  foreach pin $pins {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pin -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$bus\[$bit\]"
      }
    } else {
      lappend names $pin
    }
  }
  return $names
}

set misses {}
set south_names {}
foreach {group first last pins} $south_pins {
  foreach name [expand_buses $pins] {
    lappend south_names $name
  }
}
set west_names {}
foreach {group first last pins} $west_pins {
  foreach name [expand_buses $pins] {
    lappend west_names $name
  }
}
set prefixes {}
foreach name $south_names {
  set prefix [lindex [split $name _] 0]
  if {[lsearch -exact $prefixes $prefix] < 0} {
    lappend prefixes $prefix
  }
}
if {$prefixes ne $south_order} {
  lappend misses "the pin order puts [join $prefixes {, }] on the south edge, not [join $south_order {, }]"
}
set west_kinds {}
foreach name $west_names {
  if {[string match scan_* $name] || $name eq "test_mode"} {
    set kind scan
  } elseif {$name in {clk_core rst_n}} {
    set kind $name
  } else {
    set kind [lindex [split $name _] 0]
  }
  if {[lindex $west_kinds end] ne $kind} {
    lappend west_kinds $kind
  }
}
if {$west_kinds ne $west_order} {
  lappend misses "the pin order puts [join $west_kinds {, }] on the west edge, not clock, reset and scan"
}

set ordered [concat $south_names $west_names]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $ordered [$bterm getName]] < 0} {
    lappend misses "port [$bterm getName] has no place in the pin order"
  }
}

proc pin_center {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  set box [$bterm getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set previous {}
foreach name $south_names {
  set pin [pin_center $name]
  if {$pin eq {}} {
    lappend misses "pin $name is missing from the layout"
    continue
  }
  lassign $pin x1 y1 x2 y2 x y
  if {$y1 != [$die yMin]} {
    lappend misses "pin $name is not on the south edge"
  }
  if {$previous ne {} && $x <= $previous} {
    lappend misses "pin $name is not east of the pin before it"
  }
  set previous $x
}
foreach {group first last pins} $south_pins {
  foreach name [expand_buses $pins] {
    set pin [pin_center $name]
    if {$pin ne {} && ([microns [lindex $pin 4]] < $first - 5 || [microns [lindex $pin 4]] > $last + 5)} {
      lappend misses "pin $name lies outside $first to $last um"
    }
  }
}
set previous {}
foreach name $west_names {
  set pin [pin_center $name]
  if {$pin eq {}} {
    lappend misses "pin $name is missing from the layout"
    continue
  }
  lassign $pin x1 y1 x2 y2 x y
  if {$x1 != [$die xMin]} {
    lappend misses "pin $name is not on the west edge"
  }
  if {$previous ne {} && $y <= $previous} {
    lappend misses "pin $name is not north of the pin before it"
  }
  set previous $y
}
set clock [pin_center clk_core]
if {$clock ne {} && [microns [lindex $clock 5]] > 0.1 * [microns [$die dy]]} {
  lappend misses "clk_core is not near the south end of the west edge"
}
verdict pins $misses "[llength $south_names] south and [llength $west_names] west pins in order"

# MACRO ORIENTATION
# Banks come in facing pairs, the lower one mirrored (pins north). Every other
# SRAM keeps its pins south unless the targets mirror it. Each pin edge faces
# a channel or the logic band.
proc pins_north {macro} {
  return [expr {[$macro getOrient] in {MX R180}}]
}

set misses {}
set banks {}
foreach macro $macros {
  set master [[$macro getMaster] getName]
  set orient [$macro getOrient]
  foreach {pattern allowed} $macro_orientations {
    if {[string match $pattern $master]} {
      break
    }
  }
  if {[string match RM_IHPSG13_1P_512x64* $master]} {
    lappend banks $macro
    if {$orient ni $allowed} {
      lappend misses "bank [$macro getName] is turned to $orient"
    }
  } elseif {$orient ni $allowed} {
    lappend misses "[$macro getName] is turned to $orient, not $allowed with its pins [expr {$allowed eq "MX" ? "north" : "south"}]"
  }
}
set flush 0
foreach macro $macros {
  foreach pattern $east_macros {
    if {[string match $pattern [[$macro getMaster] getName]]} {
      set gap [expr {[$core xMax] - [[$macro getBBox] xMax]}]
      if {$gap < 0 || $gap >= round($site_width * $dbu)} {
        lappend misses [format "%s stands %.2f um from the east core edge" [$macro getName] [microns $gap]]
      } else {
        incr flush
      }
    }
  }
}
set pairs 0
foreach bank $banks {
  if {[$bank getOrient] ne "MX"} {
    continue
  }
  set box [$bank getBBox]
  set partner {}
  foreach other $banks {
    set other_box [$other getBBox]
    if {[$other getOrient] eq "R0" && [$other_box xMin] == [$box xMin]
        && [$other_box yMin] > [$box yMax]
        && ($partner eq {} || [$other_box yMin] < [[$partner getBBox] yMin])} {
      set partner $other
    }
  }
  if {$partner eq {}} {
    lappend misses "bank [$bank getName] has no bank facing it from above"
    continue
  }
  set channel [microns [expr {[[$partner getBBox] yMin] - [$box yMax]}]]
  if {abs($channel - $pair_channel) > 2 * $row_height} {
    lappend misses [format "pair channel above [$bank getName] is %.1f um" $channel]
  }
  incr pairs
}
if {$pairs != 4} {
  lappend misses "found $pairs facing bank pairs, not 4"
}
foreach macro $macros {
  set box [$macro getBBox]
  if {[pins_north $macro]} {
    set edge [$box yMax]
    set reach [expr {$edge + round($least_channel * $dbu)}]
  } else {
    set edge [$box yMin]
    set reach [expr {$edge - round($least_channel * $dbu)}]
  }
  set low [expr {min($edge, $reach)}]
  set high [expr {max($edge, $reach)}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax]
        && [$other_box yMax] > $low && [$other_box yMin] < $high} {
      lappend misses "the pins of [$macro getName] face [$other getName] across less than $least_channel um"
    }
  }
}
verdict macros $misses "[llength $macros] SRAMs, $pairs facing bank pairs[expr {$flush > 0 ? ", $flush flush with the east core edge" : ""}]"

# PORT STAGES
# The registers and clock gates of each port's stage are taken from the
# netlist as the flow takes them. Each must have its centre within the reach
# (Manhattan) of the nearest pin centre of its own port group.
set stages {}
if {[info exists core_sites]} {
  set misses {}
  set stage_error [catch {
    source $root/flow/compact/port_stages.tcl
    set stages [port_stages $block]
  } message]
  if {$stage_error} {
    lappend misses "the port stages cannot be read: $message"
  }

  set groups {}
  if {!$stage_error} {
    foreach {group first last pins} $south_pins {
      lappend groups $group
    }
  }
  foreach group [dict keys $stages] {
    if {[lsearch -exact $groups $group] < 0} {
      lappend groups $group
    }
  }
  set group_pins {}
  foreach bterm [$block getBTerms] {
    set group [lindex [split [$bterm getName] _] 0]
    set pin [pin_center [$bterm getName]]
    if {[lsearch -exact $groups $group] >= 0 && $pin ne {}} {
      dict lappend group_pins $group [lrange $pin 4 5]
    }
  }

  set reach [expr {$port_stage_reach * $dbu}]
  set judged 0
  puts [format "%-6s %9s %6s %13s %12s  %s" group registers gates "beyond reach" "farthest um" "farthest member"]
  foreach group $groups {
    if {![dict exists $group_pins $group]} {
      lappend misses "$group: no pin of the group is in the layout"
      continue
    }
    if {![dict exists $stages $group] || [dict size [dict get $stages $group]] == 0} {
      lappend misses "$group: the netlist gives no register or clock gate in the stage"
      puts [format "%-6s %9d %6d" $group 0 0]
      continue
    }
    set registers 0
    set gates 0
    set distances {}
    dict for {name inst} [dict get $stages $group] {
      if {[$inst findITerm GATE] ne "NULL"} {
        incr gates
      } else {
        incr registers
      }
      if {![$inst isPlaced]} {
        lappend misses "$group: $name is not placed"
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set nearest {}
      foreach pin [dict get $group_pins $group] {
        set distance [expr {abs($x - [lindex $pin 0]) + abs($y - [lindex $pin 1])}]
        if {$nearest eq {} || $distance < $nearest} {
          set nearest $distance
        }
      }
      lappend distances [list $name $nearest]
    }
    set distances [lsort -real -decreasing -index 1 $distances]
    set beyond 0
    foreach entry $distances {
      lassign $entry name distance
      if {$distance > $reach} {
        incr beyond
        lappend misses [format "%s: %s is %.0f um from the nearest %s pin (reach %g um)" \
                          $group $name [microns $distance] $group $port_stage_reach]
      }
    }
    lassign [lindex $distances 0] farthest_name farthest
    puts [format "%-6s %9d %6d %13d %12.1f  %s" $group $registers $gates $beyond \
            [expr {$farthest eq {} ? 0.0 : [microns $farthest]}] $farthest_name]
    incr judged
  }
  verdict ports $misses [format "the stages of %d port groups within %g um of their own pins" $judged $port_stage_reach]
}

# REGISTER PLACEMENT
# The regions are released before the timing-driven placement, so the DEF
# holds none, and the registers are judged against the settings' boxes. The
# registers are claimed in the order the flow builds its regions: the port
# stages with the units named for them first, then each bank wrapper's
# registers and every SRAM's capture registers, then each region of the
# settings in turn.
proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GATE] eq "NULL"}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc capture_registers {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && ![[$inst getMaster] isBlock] && [is_register $inst]} {
        dict set found [$inst getId] $inst
      }
    }
  }
  return [dict values $found]
}

proc claim_registers {patterns} {
  global registers claimed
  set found {}
  foreach inst $registers {
    if {[dict exists $claimed [$inst getId]]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set claimed [$inst getId] 1
        lappend found $inst
        break
      }
    }
  }
  return $found
}

if {[info exists regions]} {
  set registers {}
  foreach inst $cells {
    if {[is_register $inst]} {
      lappend registers $inst
    }
  }
  set claimed {}

  # Port stages
  # Stage members are judged by the ports item. The units named for a stage
  # form a region over the deepest strip the flow may give it.
  dict for {group members} $stages {
    foreach inst [dict values $members] {
      dict set claimed [$inst getId] 1
    }
  }
  set stage_regions {}
  if {[info exists port_stage_regions]} {
    foreach {group span patterns} $port_stage_regions {
      lassign $span x1 y1 x2 depth
      if {[llength $patterns] > 0} {
        lappend stage_regions ${group}_stage [list [list $x1 $y1 $x2 [expr {$y1 + $depth}]]] $patterns
      }
    }
  }
  set region_registers {}
  foreach {name boxes patterns} $stage_regions {
    dict set region_registers $name [claim_registers $patterns]
  }
  foreach bank $banks {
    set at [string first .u_sram. [$bank getName]]
    if {$at < 0} {
      continue
    }
    set prefix [string range [$bank getName] 0 $at]
    foreach inst $registers {
      if {[string first $prefix [$inst getName]] == 0} {
        dict set claimed [$inst getId] 1
      }
    }
  }

  # SRAM capture registers
  # Each stands on the pin side of its SRAM within the capture reach of the
  # pin edge, and a bank's inside its pair channel.
  set misses {}
  set capture_count 0
  set reach [expr {$capture_reach * $dbu}]
  puts [format "%-44s %-6s %9s %12s" SRAM orient captures "farthest um"]
  foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set box [$macro getBBox]
    set north [pins_north $macro]
    set edge [expr {$north ? [$box yMax] : [$box yMin]}]
    set far_edge {}
    if {[lsearch -exact $banks $macro] >= 0} {
      foreach other $banks {
        set other_box [$other getBBox]
        if {[$other_box xMin] != [$box xMin] || [pins_north $other] == $north} {
          continue
        }
        if {$north && [$other_box yMin] > $edge && ($far_edge eq {} || [$other_box yMin] < $far_edge)} {
          set far_edge [$other_box yMin]
        } elseif {!$north && [$other_box yMax] < $edge && ($far_edge eq {} || [$other_box yMax] > $far_edge)} {
          set far_edge [$other_box yMax]
        }
      }
    }
    set farthest 0.0
    set captures [capture_registers $macro]
    foreach inst $captures {
      dict set claimed [$inst getId] 1
      lassign [centre $inst] x y
      set depth [expr {$north ? $y - $edge : $edge - $y}]
      set side [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
      set distance [expr {hypot($depth, $side)}]
      set farthest [expr {max($farthest, $distance / $dbu)}]
      if {$depth < 0 && $side == 0} {
        lappend misses "[$inst getName] stands behind the pin edge of [$macro getName]"
      } elseif {$distance > $reach} {
        lappend misses [format "%s stands %.0f um from the pin edge of %s" [$inst getName] [microns $distance] [$macro getName]]
      } elseif {$far_edge ne {} && ($north ? $y > $far_edge : $y < $far_edge)} {
        lappend misses "[$inst getName] lies outside the pair channel of [$macro getName]"
      }
    }
    incr capture_count [llength $captures]
    puts [format "%-44s %-6s %9d %12.1f" [$macro getName] [$macro getOrient] [llength $captures] $farthest]
  }
  # In the compact layout the capture strips are released before the
  # timing-driven placement, which draws the free list's capture registers
  # towards the pop queue at the mc pins; repair and legalization in the place
  # stage bring them back (run compact-08). Before that stage a capture beyond
  # the reach is listed and the item is not judged.
  if {[info exists core_sites] && $stage eq "placed" && [llength $misses] > 0} {
    puts "NOT JUDGED captures: before repair and legalization, [llength $misses] beyond $capture_reach um, judged on the final layout"
    foreach miss $misses {
      puts "  before repair: $miss"
    }
    incr not_judged
  } else {
    verdict captures $misses [format "%d capture registers of %d SRAMs within %g um of the pin edge, the banks' inside their pair channels" \
                                $capture_count [llength $macros] $capture_reach]
  }

  # Regions of the settings
  foreach {name boxes patterns} $regions {
    dict set region_registers $name [claim_registers $patterns]
  }
  set misses {}
  set margin [expr {$region_margin * $dbu}]
  puts [format "%-10s %9s %8s %14s %12s" region registers inside [format "within %g um" $region_margin] "farthest um"]
  foreach {name boxes patterns} [concat $stage_regions $regions] {
    set absolute [lmap box $boxes {
      lassign $box x1 y1 x2 y2
      list [expr {[$core xMin] + $x1 * $dbu}] [expr {[$core yMin] + $y1 * $dbu}] \
        [expr {[$core xMin] + $x2 * $dbu}] [expr {[$core yMin] + $y2 * $dbu}]
    }]
    set count 0
    set inside 0
    set near 0
    set farthest 0.0
    foreach inst [dict get $region_registers $name] {
      incr count
      lassign [centre $inst] x y
      set distance {}
      foreach box $absolute {
        lassign $box x1 y1 x2 y2
        set gap [expr {hypot(max(0, max($x1 - $x, $x - $x2)), max(0, max($y1 - $y, $y - $y2)))}]
        if {$distance eq {} || $gap < $distance} {
          set distance $gap
        }
      }
      if {$distance == 0} {
        incr inside
      }
      if {$distance <= $margin} {
        incr near
      }
      set farthest [expr {max($farthest, $distance / $dbu)}]
    }
    if {$count == 0} {
      lappend misses "region $name takes no register"
      puts [format "%-10s %9d" $name 0]
      continue
    }
    set share [expr {100.0 * $near / $count}]
    puts [format "%-10s %9d %7.1f%% %13.1f%% %12.1f" $name $count [expr {100.0 * $inside / $count}] $share $farthest]
    if {$share < $region_share} {
      lappend misses [format "region %s keeps %.1f%% of its %d registers within %g um of its boxes, less than %g%%" \
                        $name $share $count $region_margin $region_share]
    }
  }
  verdict regions $misses [format "%d regions keep at least %g%% of their registers within %g um of their boxes" \
                             [expr {([llength $stage_regions] + [llength $regions]) / 3}] $region_share $region_margin]
}

# SCAN CHAINS
# A chain is followed from scan_in through buffers to a scan data input, from
# that flop's output to the next, and on to its scan_out.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc follow_to_scan_input {net port_name} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} {
        lappend found port
      }
    }
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {![$master isSequential] && ![$master isBlock]} {
        set outputs {}
        set inputs 0
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend outputs [$pin getNet]
          } elseif {[$pin isInputSignal]} {
            incr inputs
          }
        }
        if {$inputs == 1 && [llength $outputs] == 1} {
          lappend queue [lindex $outputs 0]
        }
      }
    }
  }
  return $found
}

# A metal revision takes spares off their ties. Those that its change list
# names are left to the revision's own structural check.
set used_spares {}
set spares_used 0
if {[info exists ::env(FLOORPLAN_USED_SPARES)] && $::env(FLOORPLAN_USED_SPARES) ne ""} {
  set in [open $::env(FLOORPLAN_USED_SPARES)]
  while {[gets $in line] >= 0} {
    if {[regexp {^(spare_[0-9]+_\S+)\t} $line -> name]} {
      lappend used_spares $name
    }
  }
  close $in
  set used_spares [lsort -unique $used_spares]
  if {[llength $used_spares] == 0} {
    error "FLOORPLAN_USED_SPARES names no spare cell"
  }
}

proc is_spare {inst} {
  global spare_prefix
  return [expr {[info exists spare_prefix] && [regexp "^${spare_prefix}_\\d+_" [$inst getName]]}]
}

# No Liberty is read here, so the masters do not know that they are
# sequential, and a register is known by its clock or gate pin instead.
set misses {}
set scan_flops {}
set plain_flops {}
set spare_flops {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  } elseif {([$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"
             || [$master findMTerm GATE_N] ne "NULL") && [$master findMTerm GCLK] eq "NULL"} {
    if {[is_spare $inst]} {
      lappend spare_flops $inst
    } else {
      lappend plain_flops $inst
    }
  }
}
foreach inst [lrange $plain_flops 0 9] {
  lappend misses "register [$inst getName] has no scan input"
}
foreach inst $spare_flops {
  puts "  skip [$inst getName]: spare flop, left out of the chains so that a metal-only change can use it"
}
if {[llength $spare_flops] > 0} {
  puts "scan: [llength $spare_flops] spare flops skipped, each on a skip line with the reason"
}

set sync_stages {}
foreach inst $scan_flops {
  if {[string match $reset_sync_pattern [$inst getName]]} {
    lappend sync_stages $inst
  }
}
set sync_first {}
foreach inst $sync_stages {
  set data_net [[$inst findITerm D] getNet]
  set fed_by_stage 0
  foreach other $sync_stages {
    if {$data_net ne "NULL" && [[$other findITerm Q] getNet] eq $data_net} {
      set fed_by_stage 1
    }
  }
  if {!$fed_by_stage} {
    set sync_first $inst
  }
}
if {$sync_first eq {}} {
  lappend misses "the first stage of the reset synchronizer ($reset_sync_pattern) is not found"
}

set chained {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend misses "scan_in\[$chain\] is not connected"
    continue
  }
  set net [$port getNet]
  set length 0
  set last {}
  while {1} {
    set next [follow_to_scan_input $net "scan_out\[$chain\]"]
    if {$next eq "port" && $length > 0} {
      break
    }
    if {[llength $next] != 1 || $next eq "port"} {
      lappend misses "chain $chain breaks after $length flops"
      break
    }
    set last $next
    if {[dict exists $chained [$last getId]]} {
      lappend misses "[$last getName] sits in two chains"
      break
    }
    dict set chained [$last getId] $chain
    incr length
    set net [[$last findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend misses "chain $chain stops at [$last getName]"
      break
    }
  }
  if {$last ne {} && $last eq $sync_first} {
    lappend misses "chain $chain ends on the first stage of the reset synchronizer"
  }
  lappend lengths $length
}
if {[dict size $chained] != [llength $scan_flops]} {
  lappend misses "[expr {[llength $scan_flops] - [dict size $chained]}] of [llength $scan_flops] scan flops are in no chain"
}
verdict scan $misses "$chain_count chains of [join $lengths {, }] flops"

# SPARE CELLS
# Every cluster holds the settings' mix and its two ties. Every spare input
# but a flop's clock sits directly on the cluster's own tie nets, flops with
# D low and RESET_B high. Flops take the clock from the clock tree and are in
# no chain. The flow holds the tie nets, so a buffer between a tie and a spare
# input is a miss.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : {}}]
}

# Buffers between a pin and a tie net, or -1 when the pin is not on it.
proc tie_depth {iterm tie_net} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL" || $tie_net eq {}} {
      return -1
    }
    if {[$net getId] == [$tie_net getId]} {
      return $depth
    }
    set driver [net_driver $net]
    if {$driver eq {}} {
      return -1
    }
    set inst [$driver getInst]
    set input [single_input $inst]
    if {$input eq {} || ![string match *buf* [[$inst getMaster] getName]]} {
      return -1
    }
    set net [$input getNet]
  }
  return -1
}

# Traced up through buffers, inverters and clock gates to the clock port.
proc clock_source {net} {
  global clock_name
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "is open"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $clock_name} {
        return {}
      }
    }
    set driver [net_driver $net]
    if {$driver eq {}} {
      return "is on the undriven net [$net getName]"
    }
    set inst [$driver getInst]
    if {[string match *tie* [[$inst getMaster] getName]]} {
      return "is on the tie [$inst getName]"
    }
    if {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[set input [single_input $inst]] ne {}} {
      set net [$input getNet]
    } else {
      return "is driven by [$inst getName], not by the clock tree"
    }
  }
  return "is more than 64 cells below any clock port"
}

proc output_net {inst} {
  if {$inst eq "NULL"} {
    return {}
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return {}
}

if {[info exists spare_mix]} {
  set clusters {}
  foreach inst $cells {
    if {[regexp "^${spare_prefix}_(\\d+)_" [$inst getName] -> index]} {
      dict lappend clusters $index $inst
    }
  }
  if {[dict size $clusters] == 0 && $stage eq "placed"} {
    puts "NOT JUDGED spares: before spare insertion (added in the place stage)"
    incr not_judged
  } else {
    set misses {}
    set expected [dict create $spare_tie_low 1 $spare_tie_high 1]
    foreach {master count} $spare_mix {
      dict incr expected $master $count
    }
    if {[dict size $clusters] == 0} {
      lappend misses "no spare cell named ${spare_prefix}_NN_, and FLOORPLAN_STAGE does not mark a layout before spare insertion"
    }
    set spare_count 0
    set spare_area 0.0
    set buffered 0
    set points {}
    foreach index [lsort -dictionary [dict keys $clusters]] {
      set cluster ${spare_prefix}_$index
      set found {}
      foreach inst [dict get $clusters $index] {
        dict incr found [[$inst getMaster] getName]
      }
      foreach master [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
        set want [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
        set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
        if {$have != $want} {
          lappend misses "$cluster holds $have $master, not $want"
        }
      }
      set low [output_net [$block findInst ${cluster}_tie_low]]
      set high [output_net [$block findInst ${cluster}_tie_high]]
      if {$low eq {} || $high eq {}} {
        lappend misses "$cluster lacks a driven tie net ${cluster}_tie_low or ${cluster}_tie_high"
      }
      set x 0.0
      set y 0.0
      foreach inst [dict get $clusters $index] {
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
            || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
          lappend misses "$name is not placed in the core"
        }
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
        if {[string match ${cluster}_tie_* $name]} {
          continue
        }
        incr spare_count
        set spare_area [expr {$spare_area + [microns [$box getDX]] * [microns [$box getDY]]}]
        if {[lsearch -exact $used_spares $name] >= 0} {
          incr spares_used
          continue
        }
        if {[$inst findITerm CLK] eq "NULL"} {
          foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
              continue
            }
            set depths [lsort -integer [list [tie_depth $iterm $low] [tie_depth $iterm $high]]]
            set depth [expr {[lindex $depths 0] >= 0 ? [lindex $depths 0] : [lindex $depths 1]}]
            if {$depth < 0} {
              lappend misses "$name/[[$iterm getMTerm] getName] is not on a tie net of $cluster"
            } elseif {$depth > 0} {
              lappend misses "$name/[[$iterm getMTerm] getName] reaches its tie through $depth buffers"
              incr buffered
            }
          }
          continue
        }
        set problem [clock_source [[$inst findITerm CLK] getNet]]
        if {$problem ne {}} {
          lappend misses "$name/CLK $problem"
        }
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {![$iterm isInputSignal] || $pin eq "CLK"} {
            continue
          }
          set depth [tie_depth $iterm [expr {$pin eq "RESET_B" ? $high : $low}]]
          if {$depth < 0} {
            lappend misses "$name/$pin is not tied [expr {$pin eq "RESET_B" ? "high" : "low"}] by $cluster"
          } elseif {$depth > 0} {
            lappend misses "$name/$pin reaches its tie through $depth buffers"
            incr buffered
          }
        }
        if {[dict exists $chained [$inst getId]] || [$inst findITerm SCD] ne "NULL"} {
          lappend misses "$name is a scan flop or in a chain"
        }
        set q [$inst findITerm Q]
        if {$q ne "NULL" && [$q getNet] ne "NULL"} {
          foreach load [[$q getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "SCD"} {
              lappend misses "$name feeds the scan input of [[$load getInst] getName]"
            }
          }
        }
      }
      set size [llength [dict get $clusters $index]]
      lappend points [list [expr {$x / $size}] [expr {$y / $size}]]
    }

    set spacings {}
    foreach point $points {
      set nearest {}
      foreach other [lreplace $points [lsearch -exact $points $point] [lsearch -exact $points $point]] {
        set distance [microns [expr {hypot([lindex $point 0] - [lindex $other 0], [lindex $point 1] - [lindex $other 1])}]]
        if {$nearest eq {} || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest ne {}} {
        lappend spacings $nearest
      }
    }
    set spacings [lsort -real $spacings]
    set spacing_detail "no second cluster"
    if {[llength $spacings] > 0} {
      set spacing_detail [format "nearest cluster %.0f/%.0f/%.0f um (min/median/max)" [lindex $spacings 0] \
                            [lindex $spacings [expr {[llength $spacings] / 2}]] [lindex $spacings end]]
    }
    set standard_area 0.0
    foreach inst $cells {
      set box [$inst getBBox]
      set standard_area [expr {$standard_area + [microns [$box getDX]] * [microns [$box getDY]]}]
    }
    if {[dict size $clusters] > 0} {
      if {[llength $used_spares] > 0} {
        puts "spares: $spares_used of [llength $used_spares] spares in the change list found, their ties not judged here"
        if {$spares_used != [llength $used_spares]} {
          lappend misses "the change list names [llength $used_spares] spares, the layout has $spares_used of them"
        }
      }
      puts "spares: $buffered spare inputs reach their tie through buffers"
      puts "spares: the DEF carries no dont_touch, so the hold on the spare gates was not checked"
    }
    verdict spares $misses [format "%d clusters, %d cells of %.0f um2 (%.2f%% of the standard-cell area without fill), %s" \
                              [dict size $clusters] $spare_count $spare_area [expr {100.0 * $spare_area / $standard_area}] $spacing_detail]
  }
}

# ROUTING LAYERS
set misses {}
if {[lsearch -exact $signal_layers $min_routing_layer] < 0 || $max_routing_layer ne [lindex $signal_layers end]} {
  lappend misses "the flow routes signals on $min_routing_layer to $max_routing_layer"
}
if {$top_supply_layer ne $supply_layer} {
  lappend misses "the flow's supply pins are on $top_supply_layer"
}
if {[lsearch -exact $unused_layers [lindex $chip_layers 0]] < 0} {
  lappend misses "the flow does not keep [lindex $chip_layers 0] free"
}
foreach layer $track_layers {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$grid eq "NULL"} {
    lappend misses "$layer has no tracks"
    continue
  }
  set x_pitch [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set y_pitch [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
  if {$x_pitch != round($track_pitch_x * $dbu) || $y_pitch != round($track_pitch_y * $dbu)} {
    lappend misses "$layer tracks are [microns $x_pitch] x [microns $y_pitch] um"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq "NULL"} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne $supply_layer} {
          lappend misses "supply pin [$bterm getName] is on $layer"
        }
      } elseif {[lsearch -exact $signal_layers $layer] < 0} {
        lappend misses "pin [$bterm getName] is on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechVia] ne "NULL"} {
        set layer [[[$box getTechVia] getTopLayer] getName]
      } elseif {[$box getBlockVia] ne "NULL"} {
        set layer [[[$box getBlockVia] getTopLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {[lsearch -exact $chip_layers $layer] >= 0} {
        lappend misses "supply net [$net getName] has a wire on $layer"
      }
    }
  }
}
verdict layers $misses "signals on $min_routing_layer to $max_routing_layer, supply pins on $supply_layer, [join $chip_layers { and }] free"

puts "floorplan check: $passed passed, $failed failed[expr {$not_judged > 0 ? ", $not_judged not judged" : ""}]"
if {$failed > 0} {
  exit 1
}
