set root [file normalize [file dirname [info script]]/..]
set ::env(FLOW_DIR) $root/flow
source $root/flow/settings.tcl
source $root/flow/views/libraries.tcl

set session $::env(VIEWS_SESSION)
set corner $::env(VIEWS_CORNER)
set output [open $::env(VIEWS_RESULT) w]

proc emit {args} {
  global output
  puts $output [join $args \t]
}

# The worst slack of the paths that start at an input or end at an output;
# a dash where no path is timed.
proc port_slack {port side} {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq {} ? "-" : [format %.6f $worst]}]
}

proc emit_port_slacks {} {
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction in {input output}} {
      emit port [get_full_name $port] $direction [port_slack $port max] [port_slack $port min]
    }
  }
}

# DATABASE
# The final DEF with the sign-off parasitics and the project constraints, as
# sign-off times them. The register that the port budgets count from is
# reported with its early and late clock arrival.
if {$session eq "database"} {
  read_corner_libraries $corner
  read_layout_libraries
  read_def $::env(VIEWS_DEF)
  read_spef $::env(VIEWS_SPEF)
  read_signoff_constraints $::env(VIEWS_PROJECT_SDC) $::env(VIEWS_MODE) $::env(VIEWS_PERIOD)
  read_spef $::env(VIEWS_SPEF)
  set written $::env(VIEWS_RESULT).sdc
  write_sdc -no_timestamp -digits 6 $written
  set in [open $written]
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [read $in]]]
  close $in
  if {[llength $references] != 1} {
    error "the constraints count the port budgets from [llength $references] registers, not one"
  }
  regexp {\{([^\}]*)\}} [lindex $references 0] -> name
  set pin [get_pins $name]
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $name"
  }
  emit reference [get_full_name $pin] $early $late
  emit_port_slacks

# HAND-OFF VIEWS
# The delivered netlist, SPEF and SDC in a session that sets no variable and
# sources nothing else. Drivers whose nets reach a load must be annotated.
} elseif {$session eq "handoff"} {
  unset -nocomplain ::env(SIGNOFF_MODE) ::env(CLOCK_PERIOD)
  read_corner_libraries $corner
  read_verilog $::env(VIEWS_NETLIST)
  link_design $::env(VIEWS_TOP)
  read_spef $::env(VIEWS_SPEF)
  read_sdc $::env(VIEWS_SDC)
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set listing 0
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line]} {
      set listing 1
    } elseif {[regexp {^Found} $line]} {
      set listing 0
    } elseif {$listing && [string trim $line] ne {}} {
      set name [string trim $line]
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      if {[llength [get_ports -quiet $name]] == 1} {
        set net [get_nets -quiet $name]
      }
      set loads {}
      if {[llength $net] == 1} {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      }
      emit unannotated $name [llength $loads]
    }
  }
  emit_port_slacks

# WRAPPER
# The timing model as one cell under a top of the same ports.
} elseif {$session eq "wrapper"} {
  read_liberty [view_file lib sg13g2_stdcell_$corner.lib]
  read_liberty $::env(VIEWS_MODEL)
  read_verilog $::env(VIEWS_WRAPPER)
  link_design $::env(VIEWS_WRAPPER_TOP)
  read_sdc $::env(VIEWS_WRAPPER_SDC)
  emit_port_slacks
} else {
  error "unknown session $session"
}

emit done
close $output
