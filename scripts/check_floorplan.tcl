set root [file normalize [file dirname [info script]]/..]
set def_file $::env(FLOORPLAN_DEF)
set settings_file [expr {[info exists ::env(FLOORPLAN_SETTINGS)] ? $::env(FLOORPLAN_SETTINGS) : "$root/flow/settings.tcl"}]
set pin_order_file [expr {[info exists ::env(FLOORPLAN_PIN_ORDER)] ? $::env(FLOORPLAN_PIN_ORDER) : "$root/flow/pin_order.tcl"}]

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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set passed 0
set failed 0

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
if {abs(100.0 * $core_utilization - $target_utilization) > 0.5} {
  lappend misses "the flow starts at [expr {100.0 * $core_utilization}]%, not $target_utilization%"
}
if {$utilization < $utilization_low || $utilization > $utilization_high} {
  lappend misses [format "placed utilization %.1f%% lies outside %.0f%% to %.0f%%" \
                    $utilization $utilization_low $utilization_high]
}
verdict utilization $misses [format "%.1f%% of a %.0f x %.0f um core" \
                                $utilization [microns [$core dx]] [microns [$core dy]]]

# OUTLINE
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
puts [format "outline die %.2f x %.2f um (%.4f mm2), core %.2f x %.2f um (%.4f mm2), core aspect %.3f" \
        $die_width $die_height [expr {$die_width * $die_height * 1e-6}] \
        $core_width $core_height [expr {$core_area * 1e-6}] [expr {$core_width / $core_height}]]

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
# Banks come in facing pairs, the lower one mirrored (pins north); every other
# SRAM keeps its pins south. Each pin edge faces a channel or the logic band.
set misses {}
set banks {}
foreach macro $macros {
  set master [[$macro getMaster] getName]
  set orient [$macro getOrient]
  if {[string match RM_IHPSG13_1P_512x64* $master]} {
    lappend banks $macro
    if {$orient ni {R0 MX}} {
      lappend misses "bank [$macro getName] is turned to $orient"
    }
  } elseif {$orient ne "R0"} {
    lappend misses "[$macro getName] is turned to $orient, not R0 with its pins south"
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
  if {[$macro getOrient] eq "MX"} {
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
verdict macros $misses "[llength $macros] SRAMs, $pairs facing bank pairs"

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

set misses {}
set scan_flops {}
set plain_flops {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  } elseif {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
    lappend plain_flops $inst
  }
}
foreach inst [lrange $plain_flops 0 9] {
  lappend misses "register [$inst getName] has no scan input"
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

puts "floorplan check: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
