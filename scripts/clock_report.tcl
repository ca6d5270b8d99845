set root [file normalize [file dirname [info script]]/..]
set ::env(FLOW_DIR) $root/flow
set def_file $::env(CLOCK_DEF)
set report_file $::env(CLOCK_REPORT)

# Any error ends the check with a failure, so that a check that cannot run
# never passes.
proc fail {message} {
  puts "FAIL clock report: $message"
  exit 1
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
    dict set leads_of $scene [sram_leads $scene $arrivals]
  }
  line $output "[llength $ports] port registers and [dict size $arrivals] flops"
  dict for {scene entry} $worst_of {
    line $output [format "farthest port register at the %s corner: %s, %.3f ns from the mean" $scene {*}$entry]
  }

  line $output ""
  line $output [format "%-42s %10s %10s %8s" "SRAM" "lead slow" "lead fast" "flops"]
  foreach sram [sram_instances] {
    lassign [dict get $leads_of slow $sram] slow count
    lassign [dict get $leads_of fast $sram] fast
    if {$slow eq {} || $fast eq {}} {
      fail "the clock lead of $sram cannot be measured"
    }
    line $output [format "%-42s %10.3f %10.3f %8d" [string map {\\ {}} $sram] $slow $fast $count]
  }
} message]} {
  fail $message
}
close $output

if {!$passed} {
  puts "FAIL clock report: a port register lies more than $port_limit ns from the mean arrival"
  exit 1
}
puts "PASS clock report: port registers within $port_limit ns of the mean arrival"
