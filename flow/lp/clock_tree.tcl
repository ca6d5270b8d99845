source $::env(FLOW_DIR)/load.tcl
source [file dirname [file normalize [info script]]]/settings.tcl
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
# Sinks are clustered within a diameter, so that no leaf gathers registers
# from both sides of a macro (compact-05: a leaf above the reorder SRAM also
# drove four cp registers below it, 185 ps at the typical corner).
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
  -sink_clustering_max_diameter $cts_cluster_diameter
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

# CLOCK PIN SLEW
# The sign-off judges the slew at every clock pin at the typical corner. The
# tree is held to clock_slew_target there. A leaf net over it hands its far
# loads to a new buffer beside them.
proc typical_slew {pin} {
  with_output_to_variable text [list report_slews -scenes typ -digits 5 $pin]
  set worst {}
  foreach range [regexp -all -inline {[-0-9.]+:[-0-9.]+} $text] {
    if {[scan $range %f:%f low high] == 2 && ($worst eq {} || $high > $worst)} {
      set worst $high
    }
  }
  if {$worst eq {}} {
    error "no typical slew at $pin: $text"
  }
  return $worst
}

# The sign-off counts the flops' clock pins; the SRAM clock pins are held to
# their Liberty limits with every other pin.
proc clock_sink_pins {} {
  return [register_clock_pins]
}

# {net {pin slew ...}} of the clock pins over the target
proc slow_clock_nets {} {
  global clock_slew_target
  set over {}
  foreach pin [clock_sink_pins] {
    set slew [typical_slew $pin]
    if {$slew > $clock_slew_target} {
      dict lappend over [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin] $slew
    }
  }
  return $over
}

proc worst_clock_slew {} {
  set worst 0.0
  set where {}
  foreach pin [clock_sink_pins] {
    set slew [typical_slew $pin]
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  return [list $worst $where]
}

proc repair_clock_slew {step} {
  global block dbu clock_slew_buffer clock_slew_log
  set repaired 0
  dict for {net entries} [slow_clock_nets] {
    set pins {}
    set x 0.0
    set y 0.0
    foreach {pin slew} $entries {
      lappend pins [escaped $pin]
      set iterm [$block findITerm $pin]
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      lappend clock_slew_log [format "%-10s %-36s %-52s %6.1f ps" $step $net $pin [expr {$slew * 1000}]]
    }
    set count [llength $pins]
    set buffer [insert_buffer -load_pins $pins -buffer_cell $clock_slew_buffer \
                  -location [list [expr {$x / $count}] [expr {$y / $count}]] \
                  -buffer_name clock_slew -net_name clock_slew]
    lappend ::clock_slew_buffers [get_full_name $buffer]
    incr repaired
  }
  if {$repaired > 0} {
    estimate_parasitics -placement
  }
  return $repaired
}

proc report_clock_slew {step} {
  global clock_slew_log
  lassign [worst_clock_slew] worst where
  lappend clock_slew_log [format "%-10s worst %.1f ps at %s" $step [expr {$worst * 1000}] $where]
  return $worst
}

# GATE BUFFERS
# The kit's clock gate is drive 1, so each gate of the power patch drives one
# buffer, and the buffer what the tree builder hung below the gate. Where the
# builder left a single buffer there, its size stays, because a smaller one
# would delay that branch against the balanced tree (run lp-03). Elsewhere a
# buffer is inserted, and the smallest that holds the slew target is kept.
proc is_power_gate {inst} {
  global power_gate_patterns
  if {[[$inst getMaster] getName] ne $::clock_gate_cell} {
    return 0
  }
  foreach pattern $power_gate_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc input_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc iterm_center {iterms} {
  global dbu
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc iterm_pin {iterm} {
  return "[escaped [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [input_iterms $net] {
    set worst [expr {max($worst, [typical_slew [get_pins [iterm_pin $iterm]]])}]
  }
  return $worst
}

set power_gates {}
set gate_buffer_log {}
foreach inst [$block getInsts] {
  if {[is_power_gate $inst]} {
    lappend power_gates $inst
  }
}
if {[llength $power_gates] != $power_gate_count} {
  error "[llength $power_gates] gates of the power patch found, $power_gate_count expected"
}
foreach gate $power_gates {
  set net [[$gate findITerm GCLK] getNet]
  set loads [input_iterms $net]
  set inserted [expr {[llength $loads] > 1 || [[[[lindex $loads 0] getInst] getMaster] isSequential]}]
  if {$inserted} {
    set pins {}
    foreach iterm $loads {
      lappend pins [iterm_pin $iterm]
    }
    lassign [iterm_center $loads] x y
    insert_buffer -load_pins $pins -buffer_cell [lindex $gate_buffer_cells end] \
      -location [list $x $y] -buffer_name gate_clock -net_name gate_clock
    set loads [input_iterms $net]
  }
  set buffer [[lindex $loads 0] getInst]
  set output [[output_iterm $buffer] getNet]
  estimate_parasitics -placement
  set chosen {}
  set sizes [expr {$inserted ? $gate_buffer_cells : [list [[$buffer getMaster] getName]]}]
  foreach cell $sizes {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set slew [worst_load_slew $output]
    if {$slew <= $clock_slew_target} {
      set chosen $cell
      break
    }
  }
  if {$chosen eq {}} {
    error "no buffer below [$gate getName] holds the slew target ([expr {$slew * 1000}] ps)"
  }
  lappend gate_buffer_log [format "%-56s %-8s %-14s %3d loads %6.1f ps" [$gate getName] \
    [expr {$inserted ? "inserted" : "tree"}] $chosen [llength [input_iterms $output]] [expr {$slew * 1000}]]
}
estimate_parasitics -placement

set clock_slew_log {}
set clock_slew_buffers {}
report_clock_slew tree
repair_clock_slew tree
report_clock_slew repaired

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

proc tree_arrivals {} {
  global tree_nets driver_arrival
  set driver_arrival {}
  foreach entry $tree_nets {
    lassign $entry net output
    dict set driver_arrival [$net getName] \
      [clock_arrival "[[$output getInst] getName]/[[$output getMTerm] getName]" slow]
  }
}

# Worst typical slew on a tap net's flop clock pins, with the tap's buffer
# connected
proc tap_slew {net buffer_inst} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins "[escaped [[$iterm getInst] getName]]/CLK"
    }
  }
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [typical_slew [get_pins $pin]])}]
  }
  return $worst
}

# Candidates are ranked by a first guess of the lead, the best few are tried,
# and the closest lead is kept among those that hold the slew target with the
# tap's own load.
proc choose_tap {name buffer_inst} {
  global tree_nets driver_arrival sram_clock_loads sram_neighbours sram_clock_lead cts_cluster_size
  global sram_clock_reach sram_clock_tries hang_delay hang_delay_per_um clock_slew_target
  set iterms [dict get $sram_clock_loads $name]
  lassign [pin_center $iterms] x y
  set neighbours [dict get $sram_neighbours $name]
  set target [expr {[neighbour_mean $neighbours] - $sram_clock_lead}]
  set input [$buffer_inst findITerm A]
  set own [$input getNet]

  set candidates {}
  foreach entry $tree_nets {
    lassign $entry net output
    if {$net eq [[output_iterm $buffer_inst] getNet]} {
      continue
    }
    set loads [expr {[llength [$net getITerms]] - 1 - ($net eq $own)}]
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

  set best {}
  foreach candidate [lrange $candidates 0 [expr {$sram_clock_tries - 1}]] {
    set net [lindex $candidate 1]
    $input disconnect
    $input connect $net
    move_beside $buffer_inst [driver_of $net]
    estimate_parasitics -placement
    if {[tap_slew $net $buffer_inst] > $clock_slew_target} {
      continue
    }
    set lead [sram_lead $name $neighbours]
    if {$best eq {} || abs($lead - $sram_clock_lead) < abs([lindex $best 0] - $sram_clock_lead)} {
      set best [list $lead $net]
    }
  }
  if {$best eq {}} {
    error "no tap for $name holds the clock slew target among the $sram_clock_tries best candidates"
  }
  lassign $best lead net
  $input disconnect
  $input connect $net
  move_beside $buffer_inst [driver_of $net]
  estimate_parasitics -placement
  return [format "%-40s %-32s %8.3f" [string map {\\ {}} $name] [$net getName] [sram_lead $name $neighbours]]
}

proc tree_nets_from_root {} {
  global block clock_name
  set found {}
  set queue [list [$block findNet $clock_name]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst] && [$inst getName] ni $::sram_clock_buffers} {
        set output [output_iterm $inst]
        set next [$output getNet]
        if {$next ne "NULL"} {
          lappend found [list $next $output]
          lappend queue $next
        }
      }
    }
  }
  return $found
}

proc port_register_offset {} {
  set arrivals [register_arrivals slow]
  set middle [mean [dict values $arrivals]]
  set offsets {}
  foreach pin [port_register_pins] {
    if {[dict exists $arrivals $pin]} {
      lappend offsets [expr {abs([dict get $arrivals $pin] - $middle)}]
    }
  }
  return [tcl::mathfunc::max {*}$offsets]
}

set hang_delay 0.1                      ;# first guess of the new buffer
set hang_delay_per_um 0.00025           ;# and of its wire
set sram_clock_buffers {}
set sram_clock_buffer_of {}
set tree_nets [tree_nets_from_root]
dict for {name iterms} $sram_clock_loads {
  lassign [pin_center $iterms] x y
  if {[llength [dict get $sram_neighbours $name]] == 0} {
    error "$name has no flops at its pins"
  }
  set first [lindex $tree_nets 0 0]
  set pins {}
  # hung on the root only to place the buffer, and left open until its tap is chosen
  foreach iterm $iterms {
    $iterm connect $first
    lappend pins "[escaped $name]/[[$iterm getMTerm] getName]"
  }
  set buffer [insert_buffer -load_pins $pins -buffer_cell $sram_clock_buffer \
                -location [list $x $y] -buffer_name sram_clock -net_name sram_clock]
  lappend sram_clock_buffers [get_full_name $buffer]
  set buffer_inst [$block findInst [get_full_name $buffer]]
  [$buffer_inst findITerm A] disconnect
  dict set sram_clock_buffer_of $name $buffer_inst
}

# Taps are chosen, and chosen again whenever a clock net was repaired after
# them, since a repair moves the arrivals that the leads count from.
set tap_report {}
for {set round 1} {$round <= 3} {incr round} {
  set tree_nets [tree_nets_from_root]
  tree_arrivals
  set sram_clock_taps {}
  dict for {name buffer_inst} $sram_clock_buffer_of {
    lappend sram_clock_taps [choose_tap $name $buffer_inst]
  }
  lappend tap_report "round $round" {*}$sram_clock_taps \
    [format "port register offset from mean slow %.3f" [port_register_offset]]
  report_clock_slew "taps $round"
  if {[repair_clock_slew "taps $round"] == 0} {
    break
  }
  if {$round == 3} {
    error "clock nets still over the slew target after three rounds of taps"
  }
}
set_dont_touch $sram_clock_buffers

# CONSTRAINTS ON THE TREE
# Port budgets now count from the mean arrival at the flops.
set ::clock_tree_built 1
read_constraints $repair_period
estimate_parasitics -placement

# ARRIVALS BEFORE REPAIR
# Flops behind the new gates, behind the compact's gates and with no gate, the
# SRAM leads and the port registers' offset from the mean, at the slow and the
# fast corner, before hold repair pads any of them.
proc flop_pins_below {net} {
  set pins {}
  foreach iterm [input_iterms $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
    } elseif {![[$inst getMaster] isBlock] && [is_buffer $inst]} {
      lappend pins {*}[flop_pins_below [[output_iterm $inst] getNet]]
    }
  }
  return $pins
}

proc arrival_range {arrivals pins} {
  set times {}
  foreach pin $pins {
    if {[dict exists $arrivals $pin]} {
      lappend times [dict get $arrivals $pin]
    }
  }
  if {[llength $times] == 0} {
    error "no arrivals among [llength $pins] clock pins"
  }
  return [format "%5d pins  mean %.3f  min %.3f  max %.3f" [llength $times] [mean $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

set new_gated {}
foreach gate $power_gates {
  foreach pin [flop_pins_below [[$gate findITerm GCLK] getNet]] {
    dict set new_gated $pin 1
  }
}
set arrival_report {}
foreach scene {slow fast} {
  set arrivals [register_arrivals $scene]
  set gated [gated_clock_pins $arrivals]
  set classes {new {} compact {} none {}}
  foreach pin [dict keys $arrivals] {
    if {[dict exists $new_gated $pin]} {
      dict lappend classes new $pin
    } elseif {[dict exists $gated $pin]} {
      dict lappend classes compact $pin
    } else {
      dict lappend classes none $pin
    }
  }
  lappend arrival_report "$scene corner (ns)"
  foreach {class label} {new "behind the new gates" compact "behind the compact's gates" none "without a gate"} {
    lappend arrival_report [format "  %-28s %s" $label [arrival_range $arrivals [dict get $classes $class]]]
  }
  dict for {name entry} [sram_leads $scene $arrivals] {
    lassign $entry lead count
    lappend arrival_report [format "  SRAM lead %-44s %s (%d neighbours)" [string map {\\ {}} $name] \
      [expr {$lead eq {} ? "none" : [format %.3f $lead]}] $count]
  }
  set middle [mean [dict values $arrivals]]
  set worst 0.0
  foreach pin [port_register_pins] {
    if {[dict exists $arrivals $pin]} {
      set worst [expr {max($worst, abs([dict get $arrivals $pin] - $middle))}]
    }
  }
  lappend arrival_report [format "  port register offset from the mean, worst %.3f" $worst]
}

# TIMING REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# LEGALIZATION
detailed_placement
check_placement -verbose

# CLOCK PIN SLEW AFTER REPAIR
estimate_parasitics -placement
report_clock_slew repair
if {[repair_clock_slew repair] > 0} {
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}
if {[report_clock_slew final] > $clock_slew_target} {
  error "clock pin slew over [expr {$clock_slew_target * 1000}] ps at the typical corner after repair"
}

save_stage 7_cts
write_verilog $results_dir/7_cts.v
report_stage 7_cts
tee -file $reports_dir/7_cts.rpt -append -quiet report_cts
set report [open $reports_dir/7_cts.rpt a]
puts $report "\nSRAM CLOCK TAPS (lead in ns at the slow corner, before repair)"
puts $report [join $tap_report \n]
puts $report "\nGATE BUFFERS (typical slew at the loads)"
puts $report [join $gate_buffer_log \n]
puts $report "\nCLOCK ARRIVALS BEFORE REPAIR"
puts $report [join $arrival_report \n]
puts $report "\nCLOCK PIN SLEW (typical corner, target [expr {$clock_slew_target * 1000}] ps)"
puts $report [join $clock_slew_log \n]
close $report
report_summary 7_cts {estimate_parasitics -placement}
