# CLOCK SINKS
# Clock pins of the clock gates, found by walking the clock nets from the port
# as gated_clock_pins does. A cell on the way with other than one input and
# one output is a gate. The walk stops at flops and macros.
proc clock_gate_pins {flops} {
  global clock_name
  set flop_cells {}
  foreach pin [dict keys $flops] {
    dict set flop_cells [string range $pin 0 [expr {[string last / $pin] - 1}]] 1
  }
  set gates {}
  set seen {}
  set queue [list [[ord::get_db_block] findNet $clock_name]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [string map {\\ {}} [$inst getName]]
      if {[[$inst getMaster] isBlock] || [dict exists $flop_cells $cell] || [dict exists $seen $cell]} {
        continue
      }
      dict set seen $cell 1
      set inputs 0
      set outputs {}
      foreach other [$inst getITerms] {
        incr inputs [$other isInputSignal]
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend outputs [$other getNet]
        }
      }
      if {$inputs != 1 || [llength $outputs] != 1} {
        lappend gates [get_pins "[escaped $cell]/[[$iterm getMTerm] getName]"]
      }
      lappend queue {*}$outputs
    }
  }
  return $gates
}

# {name {kind pin}} of every flop clock pin, clock-gate clock pin and SRAM
# clock pin
proc clock_sinks {} {
  set sinks {}
  foreach pin [register_clock_pins] {
    dict set sinks [get_full_name $pin] [list flop $pin]
  }
  foreach pin [clock_gate_pins $sinks] {
    dict set sinks [get_full_name $pin] [list gate $pin]
  }
  foreach name [sram_instances] {
    foreach pin [sram_clock_pins $name] {
      dict set sinks [get_full_name $pin] [list sram $pin]
    }
  }
  return $sinks
}

# {name arrival} of every sink at one scene. Flop arrivals come in from the
# skew table, which has already timed them.
proc sink_arrivals {sinks scene flop_arrivals} {
  set arrivals {}
  dict for {name entry} $sinks {
    lassign $entry kind pin
    if {$kind eq "flop" && [dict exists $flop_arrivals $name]} {
      set time [dict get $flop_arrivals $name]
    } else {
      set time [clock_arrival $pin $scene]
    }
    if {$time eq {}} {
      error "clock sink $name has no clock arrival at the $scene corner"
    }
    dict set arrivals $name $time
  }
  return $arrivals
}

# SRAM CLOCK LEAD
# Mean and least lead of each macro at both scenes, from one search for its
# neighbours. The mean counts from the mean of the macro's own clock pins, as
# sram_leads does. The least lead counts from the latest of them, so that it
# bounds both ports of a two-port macro.
proc sram_lead_figures {sinks arrivals} {
  set flops {}
  dict for {name entry} $sinks {
    if {[lindex $entry 0] eq "flop"} {
      dict set flops $name 1
    }
  }
  set figures {}
  foreach sram [sram_instances] {
    set neighbours [sram_neighbour_pins $sram $flops]
    set own {}
    foreach pin [sram_clock_pins $sram] {
      lappend own [get_full_name $pin]
    }
    if {[llength $neighbours] == 0 || [llength $own] == 0} {
      error "the clock lead of $sram cannot be measured"
    }
    set entry [list count [llength $neighbours]]
    foreach scene {slow fast} {
      set times {}
      foreach pin $neighbours {
        lappend times [dict get $arrivals $scene $pin]
      }
      set own_times {}
      foreach pin $own {
        lappend own_times [dict get $arrivals $scene $pin]
      }
      dict set entry $scene mean [expr {[mean $times] - [mean $own_times]}]
      dict set entry $scene least [expr {[tcl::mathfunc::min {*}$times] - [tcl::mathfunc::max {*}$own_times]}]
    }
    dict set figures [string map {\\ {}} $sram] $entry
  }
  return $figures
}

# SINK TABLE
# One line per sink (kind flop, gate or sram) and one per macro for its least
# lead (kind least_lead), with the slow and fast figures in ns. Lines starting
# with # are comments.
set sink_table_header "name\tkind\tslow ns\tfast ns"

proc write_sink_table {file sinks arrivals leads} {
  global sink_table_header
  set out [open $file w]
  puts $out $sink_table_header
  foreach kind {flop gate sram} {
    set names {}
    dict for {name entry} $sinks {
      if {[lindex $entry 0] eq $kind} {
        lappend names $name
      }
    }
    foreach name [lsort -dictionary $names] {
      puts $out [format "%s\t%s\t%.6f\t%.6f" $name $kind \
                   [dict get $arrivals slow $name] [dict get $arrivals fast $name]]
    }
  }
  dict for {sram entry} $leads {
    puts $out [format "%s\tleast_lead\t%.6f\t%.6f" $sram \
                 [dict get $entry slow least] [dict get $entry fast least]]
  }
  close $out
}

# {sinks {name {kind slow fast}} leads {sram {slow fast}}}; any line that does
# not parse stops the check
proc read_sink_table {file} {
  global sink_table_header
  if {![file readable $file]} {
    error "$file: no such file"
  }
  set in [open $file]
  set lines [split [read $in] \n]
  close $in
  set sinks {}
  set leads {}
  set header 0
  set number 0
  foreach line $lines {
    incr number
    if {$line eq {} || [string index $line 0] eq "#"} {
      continue
    }
    if {!$header} {
      if {$line ne $sink_table_header} {
        error "$file:$number: no table header"
      }
      set header 1
      continue
    }
    set fields [split $line \t]
    lassign $fields name kind slow fast
    if {[llength $fields] != 4 || $name eq {} || ![string is double -strict $slow]
        || ![string is double -strict $fast]} {
      error "$file:$number: unparsed line"
    }
    if {$kind in {flop gate sram}} {
      if {[dict exists $sinks $name]} {
        error "$file:$number: sink $name listed twice"
      }
      dict set sinks $name [list $kind $slow $fast]
    } elseif {$kind eq "least_lead"} {
      dict set leads $name [list $slow $fast]
    } else {
      error "$file:$number: unknown kind $kind"
    }
  }
  if {[dict size $sinks] == 0} {
    error "$file: no clock sink"
  }
  return [list sinks $sinks leads $leads]
}

# BASE COMPARISON
# Arrival differences (this database less the base) in ns at each scene, with
# the sinks of either database that the other lacks
proc compare_sinks {base_sinks arrivals tolerance} {
  set result [dict create over {} missing {} added {}]
  foreach scene {slow fast} {
    dict set result worst $scene [list {} 0.0]
  }
  dict for {name entry} $base_sinks {
    if {![dict exists $arrivals slow $name]} {
      dict lappend result missing $name
      continue
    }
    set differences {}
    set over 0
    foreach scene {slow fast} base [lrange $entry 1 2] {
      set difference [expr {[dict get $arrivals $scene $name] - $base}]
      lappend differences $difference
      if {abs($difference) > $tolerance} {
        set over 1
      }
      if {abs($difference) > abs([lindex [dict get $result worst $scene] 1])} {
        dict set result worst $scene [list $name $difference]
      }
    }
    if {$over} {
      dict lappend result over [list $name {*}$differences]
    }
  }
  dict for {name time} [dict get $arrivals slow] {
    if {![dict exists $base_sinks $name]} {
      dict lappend result added $name
    }
  }
  return $result
}
