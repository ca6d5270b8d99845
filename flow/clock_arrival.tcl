# CLOCK ARRIVALS
# Times are midway between the early and the late arrival of the rising edge,
# as the port budgets count them.
proc clock_arrival {pin scene} {
  global clock_name
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set head "($clock_name ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of the flops; macros and clock gates are no sinks of the tree.
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![is_macro_pin $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc is_macro_pin {pin} {
  global sram_masters
  return [expr {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters}]
}

# {pin arrival} of every flop clock pin at one scene
proc register_arrivals {scene} {
  set arrivals {}
  foreach pin [register_clock_pins] {
    set time [clock_arrival $pin $scene]
    if {$time ne {}} {
      dict set arrivals [get_full_name $pin] $time
    }
  }
  return $arrivals
}

# GATED BRANCHES
# Flop clock pins reached from the clock port through a clock gate, found by
# walking the clock nets. Any cell on the way other than a buffer counts as a
# gate.
proc gated_clock_pins {registers} {
  global clock_name
  set gated {}
  set queue [list [[ord::get_db_block] findNet $clock_name] 0]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net behind_gate]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[dict exists $registers $pin]} {
        if {$behind_gate} {
          dict set gated $pin 1
        }
        continue
      }
      if {[[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set inputs 0
      set outputs {}
      foreach other [$inst getITerms] {
        incr inputs [$other isInputSignal]
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend outputs [$other getNet]
        }
      }
      set gate [expr {$behind_gate || $inputs != 1 || [llength $outputs] != 1}]
      foreach next $outputs {
        lappend queue $next $gate
      }
    }
  }
  return $gated
}

# PORT REGISTERS
# Flops that capture from an input port or launch to an output port. Paths
# under a delay limit (the reset) have no port budget and are left out.
proc port_register_pins {} {
  global clock_name
  set registers {}
  foreach pin [register_clock_pins] {
    dict set registers [get_full_name $pin] 1
  }
  set found {}
  set inputs [all_inputs -no_clocks]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$path is_path_delay]} {
      continue
    }
    set clock_pin [get_property $path endpoint_clock_pin]
    if {$clock_pin ne {} && [dict exists $registers [get_full_name $clock_pin]]} {
      dict set found [get_full_name $clock_pin] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {[dict exists $registers [get_full_name $pin]]} {
      dict set found [get_full_name $pin] 1
    }
  }
  return [dict keys $found]
}

# SRAM CLOCK LEAD
# The lead of a macro is the mean arrival at its neighbours, less the arrival
# at its own clock pins. The neighbours are the flops that capture its outputs
# and those that start the shortest path into each of its inputs.
proc sram_instances {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc sram_clock_pins {name} {
  global sram_clock_pin_names
  set pins {}
  foreach pin_name $sram_clock_pin_names {
    set pin [get_pins -quiet "[escaped $name]/$pin_name"]
    if {[llength $pin] == 1} {
      lappend pins $pin
    }
  }
  return $pins
}

proc escaped {name} {
  return [string map {\[ \\\[ \] \\\]} [string map {\\ {}} $name]]
}

proc sram_neighbour_pins {name registers} {
  global sram_clock_pin_names
  set inputs {}
  set outputs {}
  foreach pin [get_pins "[escaped $name]/*"] {
    if {[get_property $pin lib_pin_name] in $sram_clock_pin_names} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    } else {
      lappend inputs $pin
    }
  }
  set found {}
  if {[llength $outputs] > 0} {
    foreach path [find_timing_paths -through $outputs -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint_clock_pin]
      if {$pin ne {} && [dict exists $registers [get_full_name $pin]]} {
        dict set found [get_full_name $pin] 1
      }
    }
  }
  if {[llength $inputs] > 0} {
    # A path may start at the clock pin or at the output of its flop.
    set clock_pin_of {}
    foreach pin [dict keys $registers] {
      dict set clock_pin_of [string range $pin 0 [expr {[string last / $pin] - 1}]] $pin
    }
    foreach path [find_timing_paths -to $inputs -path_delay min \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set cell [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
      if {[dict exists $clock_pin_of $cell]} {
        dict set found [dict get $clock_pin_of $cell] 1
      }
    }
  }
  return [dict keys $found]
}

# Mean arrival at the macro's own clock pins; empty if none is clocked
proc sram_arrival {name scene} {
  set own {}
  foreach pin [sram_clock_pins $name] {
    set time [clock_arrival $pin $scene]
    if {$time ne {}} {
      lappend own $time
    }
  }
  if {[llength $own] == 0} {
    return {}
  }
  return [mean $own]
}

# {sram {lead neighbours}} at one scene, from the flop arrivals of that scene
proc sram_leads {scene arrivals} {
  set leads {}
  foreach name [sram_instances] {
    set own [sram_arrival $name $scene]
    set neighbours {}
    foreach pin [sram_neighbour_pins $name $arrivals] {
      lappend neighbours [dict get $arrivals $pin]
    }
    if {$own eq {} || [llength $neighbours] == 0} {
      dict set leads $name [list {} [llength $neighbours]]
    } else {
      dict set leads $name [list [expr {[mean $neighbours] - $own}] [llength $neighbours]]
    }
  }
  return $leads
}
