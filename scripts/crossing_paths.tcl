source $::env(FLOW_DIR)/load.tcl

read_physical_libraries
read_def $::env(CROSSING_DEF)
set ::clock_tree_built 1
read_constraints $base_period func
read_corner_parasitics $::env(CROSSING_SPEF)

# Every corner the STA analyses needs its own extracted parasitics, because a
# pin's slack is taken over all of them.
set slow_corner slow
set scenes [lsort [sta::scenes]]
if {$scenes ne [lsort [dict keys $rc_corner_scale]]} {
  error "corners analysed ($scenes) differ from those with parasitics ([dict keys $rc_corner_scale])"
}
if {[lsearch -exact $scenes $slow_corner] < 0} {
  error "no corner named $slow_corner among $scenes"
}

if {[info exists ::env(CROSSING_EDIT)] && $::env(CROSSING_EDIT) ne ""} {
  puts "design edited by $::env(CROSSING_EDIT)"
  source $::env(CROSSING_EDIT)
}

set limit 600.0
if {[info exists ::env(CROSSING_LENGTH)] && $::env(CROSSING_LENGTH) ne ""} {
  set limit $::env(CROSSING_LENGTH)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set test_ports {scan_en test_mode}
set reset_port rst_n
set spare_tie_pattern ${spare_prefix}_*_tie_*
set faults {}

# CELL CLASSES
set master_classes {}
proc master_class {master} {
  global master_classes
  set name [$master getName]
  if {[dict exists $master_classes $name]} {
    return [dict get $master_classes $name]
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {[$master isBlock]} {
    set class SRAM
  } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
    set class antenna
  } elseif {[$master isSequential]} {
    set class sequential
  } elseif {$inputs == 0 && $outputs == 1} {
    set class tie
  } elseif {$inputs == 1 && $outputs == 1 && $cell ne ""
            && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
    set class repeater
  } else {
    set class logic
  }
  dict set master_classes $name $class
  return $class
}

proc clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# A sequential cell whose output is a clock is a clock gate.
proc term_kind {term} {
  if {[string match *dbBTerm* $term]} {
    return port
  }
  set inst [$term getInst]
  switch [master_class [$inst getMaster]] {
    SRAM {return SRAM}
    sequential {
      set out [output_iterm $inst]
      if {$out ne {} && [$out getNet] ne "NULL" && [clock_net [$out getNet]]} {
        return gate
      }
      return register
    }
    default {return logic}
  }
}

proc term_name {term} {
  if {[string match *dbBTerm* $term]} {
    return [$term getName]
  }
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# A pin without shapes is placed at the middle of its cell.
proc term_point {term} {
  if {[string match *dbBTerm* $term]} {
    return [box_center [$term getBBox]]
  }
  lassign [$term getAvgXY] found x y
  if {!$found} {
    return [box_center [[$term getInst] getBBox]]
  }
  return [list $x $y]
}

# NET DRIVERS
proc net_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers $bterm
    }
  }
  return $drivers
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

# REPEATER CHAINS
# Walks from a net through buffers and inverters, adding every net reached to
# tree_nets and every real sink to tree_sinks with its repeater count.
proc follow {net depth chain} {
  global tree_nets tree_sinks reached faults open_repeaters
  lappend tree_nets $net
  dict set reached $net 1
  foreach load [net_loads $net] {
    if {[string match *dbBTerm* $load]} {
      lappend tree_sinks [list $load $depth]
      continue
    }
    set inst [$load getInst]
    switch [master_class [$inst getMaster]] {
      antenna {continue}
      repeater {
        set name [$inst getName]
        if {[lsearch -exact $chain $name] >= 0} {
          lappend faults "cycle through repeater $name on net [$net getName]"
          continue
        }
        set out [output_iterm $inst]
        if {$out eq {} || [$out getNet] eq "NULL"} {
          incr open_repeaters
          continue
        }
        follow [$out getNet] [expr {$depth + 1}] [concat $chain [list $name]]
      }
      default {
        lappend tree_sinks [list $load $depth]
      }
    }
  }
}

set roots {}
set repeater_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers [net_drivers $net]
  if {[llength $drivers] == 0} {
    if {[llength [net_loads $net]] > 0} {
      lappend faults "net [$net getName]: driver not found"
    }
    continue
  }
  if {[llength $drivers] > 1} {
    lappend faults "net [$net getName]: [llength $drivers] drivers"
    continue
  }
  set driver [lindex $drivers 0]
  if {![string match *dbBTerm* $driver] && [master_class [[$driver getInst] getMaster]] eq "repeater"} {
    lappend repeater_nets $net
  } else {
    lappend roots [list $net $driver]
  }
}

# CROSSING CONNECTIONS
set skipped [dict create clock 0 test 0 reset 0 spare_ties 0 tie_cells 0]
set reached {}
set open_repeaters 0
set followed 0
set connections 0
set lines {}
set tie_lines {}
foreach root $roots {
  lassign $root net driver
  set tree_nets {}
  set tree_sinks {}
  follow $net 0 {}
  set reason {}
  if {[string match *dbBTerm* $driver]} {
    set name [$driver getName]
    if {$name in $test_ports} {
      set reason test
    } elseif {$name eq $reset_port} {
      set reason reset
    }
  } else {
    set name [[$driver getInst] getName]
    if {[string match $reset_sync_pattern $name]} {
      set reason reset
    } elseif {[string match $spare_tie_pattern $name]} {
      set reason spare_ties
    } elseif {[master_class [[$driver getInst] getMaster]] eq "tie"} {
      set reason tie_cells
    }
  }
  if {$reason eq {}} {
    foreach tree_net $tree_nets {
      if {[clock_net $tree_net]} {
        set reason clock
        break
      }
    }
  }
  if {$reason ne {}} {
    dict incr skipped $reason [llength $tree_nets]
  } else {
    incr followed [llength $tree_nets]
  }
  if {$reason ni {{} tie_cells}} {
    continue
  }

  lassign [term_point $driver] source_x source_y
  foreach sink $tree_sinks {
    lassign $sink term repeaters
    lassign [term_point $term] sink_x sink_y
    set length [expr {(abs($sink_x - $source_x) + abs($sink_y - $source_y)) / $dbu}]
    if {$reason eq "tie_cells"} {
      if {$length > $limit} {
        lappend tie_lines [list $length [term_name $driver] [term_name $term] $repeaters]
      }
      continue
    }
    incr connections
    if {$length > $limit} {
      lappend lines [list $driver $term $length $repeaters \
        [format "%.0f %.0f" [expr {$source_x / $dbu}] [expr {$source_y / $dbu}]] \
        [format "%.0f %.0f" [expr {$sink_x / $dbu}] [expr {$sink_y / $dbu}]]]
    }
  }
}
foreach net $repeater_nets {
  if {![dict exists $reached $net]} {
    set inst [[lindex [net_drivers $net] 0] getInst]
    lappend faults "net [$net getName]: not reached from a driver through repeater [$inst getName]"
  }
}

# SLACK AT THE SINKS
# A pin's slack is the worst over the corners, which the slow corner sets in
# setup. A sink that the STA holds constant has no slack, and any other sink
# must have one.
set rows {}
foreach line $lines {
  lassign $line driver term length repeaters source_point sink_point
  set source [term_name $driver]
  set sink [term_name $term]
  set pin [sta::find_pin $sink]
  if {$pin eq "NULL" || $pin eq {}} {
    lappend faults "sink $sink: not found in the STA"
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "INF"} {
    set value [sta::pin_sim_logic_value $pin]
    if {$value ni {0 1}} {
      lappend faults "sink $sink: no setup slack from $source"
      continue
    }
    set slack const$value
  } else {
    set slack [format %.3f $slack]
  }
  set source_kind [term_kind $driver]
  set sink_kind [term_kind $term]
  set flag {}
  if {$source_kind eq "logic" || $sink_kind eq "logic"} {
    set flag LOGIC
  }
  lappend rows [list $flag $source $source_kind $sink $sink_kind [format %.1f $length] $repeaters $slack \
    {*}$source_point {*}$sink_point]
}

# The worst sinks are timed again at the slow corner alone, to show that no
# other corner set their slack. This takes a full search each, so only a few.
set timed [lsearch -all -inline -regexp -index 7 $rows {^-?[0-9]}]
set checked 0
foreach row [lrange [lsort -real -index 7 $timed] 0 9] {
  set sink [lindex $row 3]
  set path [find_timing_paths -through [sta::find_pin $sink] -path_delay max -scenes $slow_corner \
              -group_path_count 1 -endpoint_path_count 1]
  if {[llength $path] == 0} {
    lappend faults "sink $sink: no setup path at the $slow_corner corner"
    continue
  }
  set slow_slack [format %.3f [get_property $path slack]]
  if {abs($slow_slack - [lindex $row 7]) > 0.0015} {
    lappend faults "sink $sink: slack [lindex $row 7] ns over the corners, $slow_slack ns at $slow_corner"
  }
  incr checked
}

if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 19] {
    puts "crossing: $fault"
  }
  puts "crossing: report not written, [llength $faults] found"
  exit 1
}
if {[llength $rows] == 0} {
  puts "crossing: no connection longer than $limit um among $connections followed"
  exit 1
}

# REPORT
set rows [lsort -real -decreasing -index 5 $rows]
set rows [concat [lsearch -all -inline -exact -index 0 $rows LOGIC] [lsearch -all -inline -exact -index 0 $rows {}]]
set out [open $::env(CROSSING_OUT) w]
puts $out [join {flag source source_kind sink sink_kind length_um repeaters slack_ns source_x source_y sink_x sink_y} \t]
foreach row $rows {
  puts $out [join $row \t]
}
close $out

set pairs {}
foreach row $rows {
  dict incr pairs [lindex $row 2]/[lindex $row 4]
}
set longest [lindex [lsort -real -decreasing -index 5 $rows] 0]
set worst [lindex [lsort -real -index 7 $timed] 0]
set logic [llength [lsearch -all -exact -index 0 $rows LOGIC]]
puts "nets followed $followed, skipped: [join [lmap {reason count} $skipped {string cat $reason " " $count}] {, }]"
puts "repeaters with an open output: $open_repeaters"
if {[llength $tie_lines] > 0} {
  lassign [lindex [lsort -real -decreasing -index 0 $tie_lines] 0] length source sink repeaters
  puts [format "tie cell connections longer than %s um (not listed): %d, longest %.1f um: %s -> %s" \
          $limit [llength $tie_lines] $length $source $sink]
}
puts "connections $connections, longer than $limit um: [llength $rows]"
foreach pair [lsort [dict keys $pairs]] {
  puts [format "  %-18s %5d" $pair [dict get $pairs $pair]]
}
puts [format "longest %.1f um: %s -> %s, slack %s ns" [lindex $longest 5] [lindex $longest 1] [lindex $longest 3] [lindex $longest 7]]
if {$worst ne {}} {
  puts [format "worst slack %s ns: %s -> %s, %.1f um" [lindex $worst 7] [lindex $worst 1] [lindex $worst 3] [lindex $worst 5]]
}
puts "slack of the $checked worst sinks timed again at the $slow_corner corner: equal"
puts "LOGIC lines: $logic"
