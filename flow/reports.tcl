proc report_stage {name} {
  global reports_dir
  set file $reports_dir/$name.rpt
  puts "Stage $name report in $file"
  tee -file $file -quiet {
    report_design_area
  }
  if {[placed_cell_count] > 0} {
    estimate_parasitics -placement
  }
  tee -file $file -append -quiet report_stage_timing
  if {[placed_cell_count] > 0} {
    tee -file $file -append -quiet report_channel_density
  }
  tee -file $file -append -quiet report_scan_enable_tree
}

proc placed_cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
      incr count
    }
  }
  return $count
}

# TIMING
# The summary gives the worst slack of each path group under the flow's
# constraints at the repair period and under the functional sign-off mode at
# the sign-off period. Paths are then reported in the sign-off mode, at the
# slow corner with its derates.
proc group_slacks {} {
  set slacks {}
  foreach group {clk_core asynchronous} {
    set path [find_timing_paths -path_group $group -path_delay max -corner slow -group_path_count 1]
    if {[llength $path] > 0} {
      lappend slacks $group [format %.3f [get_property $path slack]]
    }
  }
  return $slacks
}

proc report_stage_timing {} {
  global base_period repair_period report_paths detector_pattern
  puts "\nSETUP AT THE SLOW CORNER"
  foreach {mode period} [list {} $repair_period func $base_period] {
    read_constraints $period $mode
    set label [expr {$mode eq {} ? "flow constraints at $period ns" : "$mode mode at $period ns"}]
    puts [format "%-34s worst slack %s" $label [group_slacks]]
    report_tns -digits 3
  }

  puts "\nWORST PATHS, FUNCTIONAL MODE AT $base_period NS"
  report_checks -path_delay max -corner slow -group_path_count $report_paths -format end
  report_checks -path_delay max -corner slow -fields {slew capacitance fanout} -digits 3

  puts "\nDETECTOR MATCH AND UPDATE LOOP"
  set detector {}
  foreach register [all_registers -cells] {
    if {[string match $detector_pattern [get_full_name $register]]} {
      lappend detector $register
    }
  }
  if {[llength $detector] > 0} {
    report_checks -path_delay max -corner slow -from $detector -to $detector \
      -fields {slew capacitance fanout} -digits 3
  } else {
    puts "no registers match $detector_pattern"
  }

  puts "\nSRAM READ PATHS"
  set srams [get_cells -quiet * -filter "ref_name =~ RM_IHPSG13_*"]
  puts [format "%-44s %8s  %s" SRAM slack endpoint]
  foreach sram $srams {
    set path [find_timing_paths -from $sram -path_delay max -corner slow -group_path_count 1]
    if {[llength $path] > 0} {
      puts [format "%-44s %8.3f  %s" [get_full_name $sram] [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  if {[llength $srams] > 0} {
    report_checks -path_delay max -corner slow -from $srams -fields {slew capacitance fanout} -digits 3
  }

  read_constraints $repair_period
}

# Pair channels are found from the placed banks: a mirrored bank and the
# unmirrored bank straight above it.
proc pair_channels {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lower {}
  set upper {}
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_1P_512x64* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getOrient] eq "MX"} {
      lappend lower $edges
    } else {
      lappend upper $edges
    }
  }
  set channels {}
  foreach below $lower {
    lassign $below x1 y1 x2 y2
    set nearest {}
    foreach above $upper {
      if {[lindex $above 0] == $x1 && [lindex $above 1] > $y2
          && ($nearest eq {} || [lindex $above 1] < $nearest)} {
        set nearest [lindex $above 1]
      }
    }
    if {$nearest ne {}} {
      lappend channels [list [expr {$x1 / double($dbu)}] [expr {$y2 / double($dbu)}] \
                          [expr {$x2 / double($dbu)}] [expr {$nearest / double($dbu)}]]
    }
  }
  return [lsort -real -index 1 [lsort -real -index 0 $channels]]
}

# CHANNEL DENSITY
# Cell area over the row area between the halos of each pair channel.
proc report_channel_density {} {
  global macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  puts "\nPAIR CHANNEL DENSITY"
  puts [format "%-36s %10s %10s %8s" channel "cells um2" "rows um2" density]
  foreach channel [pair_channels] {
    lassign $channel x1 y1 x2 y2
    set low [expr {$y1 + $macro_halo}]
    set high [expr {$y2 - $macro_halo}]
    set cell_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![$inst isPlaced]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {$x >= $x1 && $x <= $x2 && $y >= $low && $y <= $high} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      }
    }
    set row_area [expr {($x2 - $x1) * ($high - $low)}]
    puts [format "%-36s %10.0f %10.0f %7.1f%%" \
      [format "(%.0f %.0f) (%.0f %.0f)" $x1 $y1 $x2 $y2] $cell_area $row_area \
      [expr {100.0 * $cell_area / $row_area}]]
  }
}

# SCAN ENABLE TREE
# Buffers and inverters below scan_en, the fanout of each of their nets, and
# the deepest level that reaches a scan flop or clock gate.
proc report_scan_enable_tree {} {
  set port [[ord::get_db_block] findBTerm scan_en]
  set queue [list [$port getNet] 0]
  set sinks 0
  set buffers 0
  set widest 0
  set deepest 0
  while {[llength $queue] > 0} {
    set queue [lassign $queue net level]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set outputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend outputs [$pin getNet]
        }
      }
      if {[llength [$inst getITerms]] <= 4 && [llength $outputs] == 1
          && ![[$inst getMaster] isSequential]} {
        incr buffers
        lappend queue [lindex $outputs 0] [expr {$level + 1}]
      } else {
        incr sinks
        set deepest [expr {max($deepest, $level)}]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  puts "\nSCAN ENABLE TREE"
  puts "sinks $sinks, buffers $buffers, largest fanout $widest, deepest level $deepest"
}

# CONGESTION
# A global route on the placement, with the layer reserves that the router
# will use, counts overflowing gcells inside each pair channel.
proc report_congestion_estimate {name} {
  global routing_adjustments reports_dir
  set file $reports_dir/$name.rpt
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set congestion_file $reports_dir/$name.congestion.rpt
  file delete $congestion_file
  tee -file $file -append -quiet [list global_route -allow_congestion -congestion_report_file $congestion_file]

  set markers {}
  if {[file exists $congestion_file]} {
    set input [open $congestion_file]
    foreach line [split [read $input] \n] {
      if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
        lappend markers [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
      }
    }
    close $input
  }
  set output [open $file a]
  puts $output "\nPAIR CHANNEL CONGESTION"
  puts $output "overflowing gcells in the design  [llength $markers]"
  foreach channel [pair_channels] {
    lassign $channel x1 y1 x2 y2
    set inside 0
    foreach marker $markers {
      lassign $marker x y
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        incr inside
      }
    }
    puts $output [format "channel (%.0f %.0f) (%.0f %.0f)  overflowing gcells %d" $x1 $y1 $x2 $y2 $inside]
  }
  close $output
}
