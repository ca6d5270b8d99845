source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/clock_arrival.tcl
source $::env(FLOW_DIR)/summary.tcl

load_stage 6_place
read_constraints $repair_period
set_dont_use $dont_use_cells
set_wire_values

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The tree builder would put the macros on a tree of their own, balanced
# against the flops. Their clock pins are taken off the clock here and hung on
# the flop tree once it stands.
set flops {}
foreach pin [register_clock_pins] {
  dict set flops [get_full_name $pin] 1
}
set sram_clock_loads {}
set sram_neighbours {}
foreach iterm [[$block findNet $clock_name] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend sram_clock_loads [$inst getName] $iterm
  }
}
foreach name [dict keys $sram_clock_loads] {
  dict set sram_neighbours $name [sram_neighbour_pins $name $flops]
}
foreach iterm [concat {*}[dict values $sram_clock_loads]] {
  $iterm disconnect
}

# TREE
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
estimate_parasitics -placement

# TREE NETS
# Nets of the ungated tree with their driver, reached from the clock port
# through buffers alone.
proc is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    incr inputs [$iterm isInputSignal]
    incr outputs [$iterm isOutputSignal]
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

set tree_nets {}
set queue [list [$block findNet $clock_name]]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      set output [output_iterm $inst]
      set next [$output getNet]
      if {$next ne "NULL"} {
        lappend tree_nets [list $next $output]
        lappend queue $next
      }
    }
  }
}

# HANGING THE SRAMS
# Each macro's clock pins get one buffer, which taps the tree net whose
# arrival brings the pins about sram_clock_lead ahead of the flops that launch
# into the macro and capture from it. The buffer stands beside the driver of
# that net and drives the long wire to the macro itself, so that the tree
# above sees one small load and its flops keep their arrival. Nets of full
# fanout and drivers far from the macro are passed over. The best few
# candidates are tried, and the closest lead is kept.
proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc pin_center {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set pin [$iterm getBBox]
    set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
  }
  return [list [microns [expr {$x / [llength $iterms]}]] [microns [expr {$y / [llength $iterms]}]]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc move_beside {inst iterm} {
  set box [[$iterm getInst] getBBox]
  $inst setLocation [$box xMax] [$box yMin]
  $inst setPlacementStatus PLACED
}

proc neighbour_mean {neighbours} {
  set times {}
  foreach pin $neighbours {
    lappend times [clock_arrival $pin slow]
  }
  return [mean $times]
}

proc sram_lead {name neighbours} {
  return [expr {[neighbour_mean $neighbours] - [sram_arrival $name slow]}]
}

set driver_arrival {}
foreach entry $tree_nets {
  lassign $entry net output
  dict set driver_arrival [$net getName] \
    [clock_arrival "[[$output getInst] getName]/[[$output getMTerm] getName]" slow]
}

set hang_delay 0.1                      ;# first guess of the new buffer
set hang_delay_per_um 0.00025           ;# and of its wire
set sram_clock_buffers {}
set sram_clock_taps {}
dict for {name iterms} $sram_clock_loads {
  lassign [pin_center $iterms] x y
  set neighbours [dict get $sram_neighbours $name]
  if {[llength $neighbours] == 0} {
    error "$name has no flops at its pins"
  }
  set target [expr {[neighbour_mean $neighbours] - $sram_clock_lead}]

  set candidates {}
  foreach entry $tree_nets {
    lassign $entry net output
    set loads [expr {[llength [$net getITerms]] - 1}]
    set driver [[$output getInst] getBBox]
    set distance [expr {abs([microns [$driver xMin]] - $x) + abs([microns [$driver yMin]] - $y)}]
    set arrival [dict get $driver_arrival [$net getName]]
    if {$loads >= $cts_cluster_size || $distance > $sram_clock_reach || $arrival eq {}} {
      continue
    }
    set guess [expr {$arrival + $hang_delay + $hang_delay_per_um * $distance}]
    lappend candidates [list [expr {abs($guess - $target)}] $net]
  }
  if {[llength $candidates] == 0} {
    error "no tree net within $sram_clock_reach um of $name"
  }
  set candidates [lsort -real -index 0 $candidates]

  set first [lindex $candidates 0 1]
  set pins {}
  foreach iterm $iterms {
    $iterm connect $first
    lappend pins "[escaped $name]/[[$iterm getMTerm] getName]"
  }
  set buffer [insert_buffer -load_pins $pins -buffer_cell $sram_clock_buffer \
                -location [list $x $y] -buffer_name sram_clock -net_name sram_clock]
  set buffer_inst [$block findInst [get_full_name $buffer]]
  set input [$buffer_inst findITerm A]
  set best {}
  foreach candidate [lrange $candidates 0 [expr {$sram_clock_tries - 1}]] {
    set net [lindex $candidate 1]
    $input disconnect
    $input connect $net
    move_beside $buffer_inst [driver_of $net]
    estimate_parasitics -placement
    set lead [sram_lead $name $neighbours]
    if {$best eq {} || abs($lead - $sram_clock_lead) < abs([lindex $best 0] - $sram_clock_lead)} {
      set best [list $lead $net]
    }
  }
  lassign $best lead net
  $input disconnect
  $input connect $net
  move_beside $buffer_inst [driver_of $net]
  estimate_parasitics -placement
  lappend sram_clock_taps [format "%-40s %-32s %8.3f" [string map {\\ {}} $name] [$net getName] \
    [sram_lead $name $neighbours]]
  lappend sram_clock_buffers [get_full_name $buffer]
}
set_dont_touch $sram_clock_buffers

# CONSTRAINTS ON THE TREE
# Port budgets now count from the mean arrival at the flops.
set ::clock_tree_built 1
read_constraints $repair_period
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# LEGALIZATION
detailed_placement
check_placement -verbose

save_stage 7_cts
write_verilog $results_dir/7_cts.v
report_stage 7_cts
tee -file $reports_dir/7_cts.rpt -append -quiet report_cts
set report [open $reports_dir/7_cts.rpt a]
puts $report "\nSRAM CLOCK TAPS (lead in ns at the slow corner, before repair)"
puts $report [join $sram_clock_taps \n]
close $report
report_summary 7_cts {estimate_parasitics -placement}
