set root [file normalize [file dirname [info script]]/..]
set ::env(FLOW_DIR) $root/flow
set def_file $::env(CLOCK_DEF)
set report_file $::env(CLOCK_REPORT)
set sink_file $::env(CLOCK_SINKS)
set base_file [expr {[info exists ::env(CLOCK_BASE)] ? $::env(CLOCK_BASE) : ""}]

# Any error ends the check with a failure, so that a check that cannot run
# never passes.
proc fail {message} {
  puts "FAIL clock report: $message"
  exit 1
}

# BASE TABLE
# Read ahead of the layout, so that a missing or spoilt table stops the check
# at once.
source $root/scripts/clock_sinks.tcl
if {$base_file ne "" && [catch {read_sink_table $base_file} base_table]} {
  fail "cannot read the base table: $base_table"
}

if {[catch {
  source $root/flow/load.tcl
  source $root/flow/clock_arrival.tcl
  read_physical_libraries
  read_def $def_file

  # PARASITICS
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $results_dir/clock_report.spef
  define_process_corner -ext_model_index 0 $rules
  extract_parasitics -ext_model_file $rules
  write_spef $spef

  # SIGN-OFF MODE
  set ::clock_tree_built 1
  read_constraints $base_period func
  read_corner_parasitics $spef
} message]} {
  fail $message
}

# LIMITS
# Port registers stay within 2% of the period or 300 ps of the mean arrival,
# whichever is larger.
set port_limit [expr {max(0.02 * $base_period, 0.3)}]

# An ECO keeps the clock tree, so its sinks keep their arrival. Each may move
# by 5 ps at either corner from the base. The 120 MHz ECO reads within 0.12 ps
# of the base and the 130 MHz ECO within 2.4 ps, while 300 um more wire on one
# leaf net moves its flops by 18 to 23 ps at the slow corner and 5.5 to 9.4 ps
# at the fast one.
set sink_tolerance 0.005
set passed 1
set output [open $report_file w]
proc line {output text} {
  puts $output $text
  puts $text
}

if {[catch {
  set ports [port_register_pins]
  if {[llength $ports] == 0} {
    fail "no register is found on a port path"
  }
  line $output [format "%-8s %10s %10s %10s %10s %10s %8s" corner "mean ns" "early ns" "late ns" \
                  "skew ns" "port ns" "limit"]
  foreach scene {slow fast} {
    set arrivals [register_arrivals $scene]
    if {[dict size $arrivals] == 0} {
      fail "no flop has a propagated clock arrival at the $scene corner"
    }
    set times [dict values $arrivals]
    set middle [mean $times]
    set worst 0.0
    set worst_pin {}
    foreach pin $ports {
      if {![dict exists $arrivals $pin]} {
        fail "port register $pin has no clock arrival at the $scene corner"
      }
      set offset [expr {abs([dict get $arrivals $pin] - $middle)}]
      if {$offset > $worst} {
        set worst $offset
        set worst_pin $pin
      }
    }
    if {$worst > $port_limit} {
      set passed 0
    }
    line $output [format "%-8s %10.3f %10.3f %10.3f %10.3f %10.3f %8.3f" $scene $middle \
                    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
                    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $worst $port_limit]
    dict set worst_of $scene [list $worst_pin $worst]
    dict set flop_arrivals $scene $arrivals
  }
  line $output "[llength $ports] port registers and [dict size $arrivals] flops"
  dict for {scene entry} $worst_of {
    line $output [format "farthest port register at the %s corner: %s, %.3f ns from the mean" $scene {*}$entry]
  }

  # SINKS AND LEADS
  set sinks [clock_sinks]
  foreach scene {slow fast} {
    dict set sink_times $scene [sink_arrivals $sinks $scene [dict get $flop_arrivals $scene]]
  }
  set leads [sram_lead_figures $sinks $sink_times]
  write_sink_table $sink_file $sinks $sink_times $leads

  line $output ""
  set heading [format "%-42s %10s %10s %8s %10s %10s" "SRAM" "lead slow" "lead fast" "flops" \
                 "least slow" "least fast"]
  if {$base_file ne ""} {
    append heading [format " %15s %15s" "base least slow" "base least fast"]
  }
  line $output $heading
  dict for {sram entry} $leads {
    set text [format "%-42s %10.3f %10.3f %8d %10.3f %10.3f" $sram \
                [dict get $entry slow mean] [dict get $entry fast mean] [dict get $entry count] \
                [dict get $entry slow least] [dict get $entry fast least]]
    if {$base_file ne ""} {
      if {![dict exists $base_table leads $sram]} {
        fail "the base table has no least lead of $sram"
      }
      append text [format " %15.3f %15.3f" {*}[dict get $base_table leads $sram]]
    }
    line $output $text
  }

  set counts {}
  foreach kind {flop gate sram} {
    dict set counts $kind 0
  }
  dict for {name entry} $sinks {
    dict incr counts [lindex $entry 0]
  }
  line $output ""
  line $output [format "%d clock sinks: %d flops, %d clock gates, %d SRAM clock pins" \
                  [dict size $sinks] {*}[dict values $counts]]

  # BASE COMPARISON
  if {$base_file ne ""} {
    set compared [compare_sinks [dict get $base_table sinks] $sink_times $sink_tolerance]
    set over {}
    foreach entry [dict get $compared over] {
      lassign $entry name slow fast
      lappend over [list [expr {max(abs($slow), abs($fast))}] $name $slow $fast]
    }
    set over [lsort -real -decreasing -index 0 $over]
    line $output [format "against the base table %s, %.1f ps allowed" $base_file [expr {1000 * $sink_tolerance}]]
    line $output [format "%-8s %10s  %s" corner "worst ps" sink]
    foreach scene {slow fast} {
      lassign [dict get $compared worst $scene] name difference
      line $output [format "%-8s %+10.3f  %s" $scene [expr {1000 * $difference}] $name]
    }
    line $output [format "%d sinks over %.1f ps, %d base sinks missing, %d sinks added" [llength $over] \
                    [expr {1000 * $sink_tolerance}] [llength [dict get $compared missing]] \
                    [llength [dict get $compared added]]]
    foreach entry [lrange $over 0 19] {
      lassign $entry size name slow fast
      line $output [format "over     slow %+9.3f ps  fast %+9.3f ps  %s" [expr {1000 * $slow}] \
                      [expr {1000 * $fast}] $name]
    }
    foreach kind {missing added} {
      foreach name [lrange [dict get $compared $kind] 0 9] {
        line $output [format "%-8s %s" $kind $name]
      }
    }
  }
} message]} {
  fail $message
}
close $output

# VERDICT
set failures {}
if {!$passed} {
  lappend failures "a port register lies more than $port_limit ns from the mean arrival"
}
if {$base_file ne ""} {
  if {[llength $over] > 0} {
    lappend failures [format "%d clock sinks differ from the base by more than %.1f ps" \
                        [llength $over] [expr {1000 * $sink_tolerance}]]
  }
  set missing [llength [dict get $compared missing]]
  set added [llength [dict get $compared added]]
  if {$missing > 0 || $added > 0} {
    lappend failures "$missing base clock sinks missing and $added added"
  }
}
foreach failure $failures {
  puts "FAIL clock report: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "PASS clock report: port registers within $port_limit ns of the mean arrival"
if {$base_file ne ""} {
  puts [format "PASS clock report: %d clock sinks within %.1f ps of the base at both corners" \
          [dict size $sinks] [expr {1000 * $sink_tolerance}]]
}
