source $::env(FLOW_DIR)/settings.tcl

set pdk $::env(PDK)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir

# LIBRARIES
# Standard cells from the platform's Liberty, which the sign-off times with;
# the kit's later release of the same cells reads up to 0.17 ns slower on the
# worst path (run route-02). The SRAM views of the kit and the platform differ
# only in a unit of max_capacitance. The typical corner is loaded too, because
# the sign-off judges the clock-pin slew there.
define_corners slow fast typ
read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner typ $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $sram_masters {
  read_liberty -corner slow $pdk/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  read_liberty -corner fast $pdk/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
  read_liberty -corner typ $pdk/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}

# The platform's views come first, as the sign-off reads them; SRAMs that the
# platform lacks come from the PDK.
proc read_physical_libraries {} {
  global pdk sram_masters
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    set lef $platform/lef/$master.lef
    if {![file exists $lef]} {
      set lef $pdk/sg13g2_sram/lef/$master.lef
    }
    read_lef $lef
  }
}

# CONSTRAINTS
# The flow reads the constraints with no mode, so that scan_en and test_mode
# stay free; reports also read them in the functional sign-off mode. The
# object queries stop the run when a name in the constraints matches nothing,
# because a dropped constraint would leave paths untimed.
proc read_constraints {period {mode {}}} {
  set ::env(CLOCK_PERIOD) $period
  if {$mode eq {}} {
    unset -nocomplain ::env(SIGNOFF_MODE)
  } else {
    set ::env(SIGNOFF_MODE) $mode
  }
  foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query lenient_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [lenient_QUERY {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        error "constraint matches nothing: QUERY $args"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $::env(SDC_FILE)} message]
  foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename lenient_$query $query
  }
  unset -nocomplain ::env(SIGNOFF_MODE)
  if {$status} {
    error $message
  }
}

# PARASITICS
# The platform's wire values, with the capacitance of each corner scaled as
# the sign-off's extraction corners scale it (rc_corner_scale).
proc set_wire_values {} {
  foreach command {set_layer_rc set_wire_rc} {
    rename $command platform_$command
    proc $command {args} "scaled_rc platform_$command \$args"
  }
  set status [catch {source $::env(PLATFORM_DIR)/setRC.tcl} message]
  foreach command {set_layer_rc set_wire_rc} {
    rename $command {}
    rename platform_$command $command
  }
  if {$status} {
    error $message
  }
}

proc scaled_rc {command arguments} {
  set at [lsearch -exact $arguments -capacitance]
  foreach {corner scale} $::rc_corner_scale {
    set scaled $arguments
    if {$at >= 0} {
      lset scaled [expr {$at + 1}] [expr {[lindex $arguments [expr {$at + 1}]] * $scale}]
    }
    $command -corner $corner {*}$scaled
  }
}

# Extracted parasitics for each corner: the sign-off's slow and fast corners
# take the extracted capacitance times their scale, which a SPEF states in its
# capacitance unit.
proc read_corner_parasitics {spef} {
  set in [open $spef]
  set text [read $in]
  close $in
  if {![regexp -lineanchor {^\*C_UNIT 1 (PF|FF)$} $text -> unit]} {
    error "$spef: no capacitance unit of 1 PF or 1 FF"
  }
  foreach {corner scale} $::rc_corner_scale {
    set copy [file rootname $spef].$corner.spef
    set out [open $copy w]
    puts -nonewline $out [regsub -lineanchor {^\*C_UNIT 1 (PF|FF)$} $text "*C_UNIT $scale $unit"]
    close $out
    read_spef -corner $corner $copy
  }
}

# STAGE DATABASE
proc load_stage {name} {
  global results_dir
  read_db $results_dir/$name.odb
}

proc save_stage {name} {
  global results_dir
  write_db $results_dir/$name.odb
  write_def $results_dir/$name.def
}
