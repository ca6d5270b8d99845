# STAGE SUMMARY
# One line a figure, for the run records: setup under the flow constraints
# (repair period) and in the functional mode (sign-off period), hold at both
# corners, area, and the clock figures once the tree stands. The parasitics
# command is run again after every reading of the constraints.
proc worst_slack {side scene} {
  set worst {}
  foreach path [find_timing_paths -path_delay $side -scene $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc total_negative_slack {side} {
  with_output_to_variable text [list report_tns -$side -digits 3]
  return [lindex $text end]
}

proc summary_line {output label value} {
  if {$value eq {}} {
    set value "n/a"
  } elseif {[string is double -strict $value] && ![string is integer -strict $value]} {
    set value [format %.3f $value]
  }
  puts $output [format "%-44s %s" $label $value]
}

proc report_summary {name parasitics} {
  global reports_dir base_period repair_period
  set output [open $reports_dir/$name.summary w]

  foreach {mode period} [list {} $repair_period func $base_period] {
    read_constraints $period $mode
    eval $parasitics
    set label [expr {$mode eq {} ? "flow" : $mode}]
    summary_line $output "setup wns slow $label $period ns" [worst_slack max slow]
    summary_line $output "setup tns $label $period ns" [total_negative_slack max]
    summary_line $output "hold wns fast $label" [worst_slack min fast]
    summary_line $output "hold wns slow $label" [worst_slack min slow]
    summary_line $output "hold tns $label" [total_negative_slack min]
  }
  read_constraints $repair_period
  eval $parasitics

  # Cells and macros over the core, fill left out
  set block [ord::get_db_block]
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      incr count
    }
  }
  set core [$block getCoreArea]
  summary_line $output "utilization %" [format %.1f [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]
  summary_line $output "instances without fill" $count

  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set ports [port_register_pins]
    foreach scene {slow fast} {
      set arrivals [register_arrivals $scene]
      set times [dict values $arrivals]
      set middle [mean $times]
      if {![info exists gated]} {
        set gated [gated_clock_pins $arrivals]
      }
      set behind {}
      set direct {}
      dict for {pin time} $arrivals {
        if {[dict exists $gated $pin]} {
          lappend behind $time
        } else {
          lappend direct $time
        }
      }
      set offsets {}
      foreach pin $ports {
        if {[dict exists $arrivals $pin]} {
          lappend offsets [expr {abs([dict get $arrivals $pin] - $middle)}]
        }
      }
      summary_line $output "clock insertion mean $scene" $middle
      summary_line $output "clock skew all flops $scene" \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
      summary_line $output "clock insertion mean ungated flops $scene ([llength $direct])" [mean $direct]
      summary_line $output "clock insertion mean gated flops $scene ([llength $behind])" [mean $behind]
      summary_line $output "port registers" [llength $offsets]
      summary_line $output "port register offset from mean $scene" [tcl::mathfunc::max {*}$offsets]
      set leads {}
      dict for {sram entry} [sram_leads $scene $arrivals] {
        lassign $entry lead count
        set shown [expr {$lead eq {} ? "n/a" : [format %.3f $lead]}]
        puts $output [format "  sram lead %-4s %-40s %s ns over %d flops" $scene [string map {\\ {}} $sram] \
          $shown $count]
        if {$lead ne {}} {
          lappend leads $lead
        }
      }
      if {[llength $leads] > 0} {
        summary_line $output "sram lead least $scene" [tcl::mathfunc::min {*}$leads]
        summary_line $output "sram lead most $scene" [tcl::mathfunc::max {*}$leads]
      }
    }
  }
  close $output
  puts "Stage $name summary in $reports_dir/$name.summary"
}
