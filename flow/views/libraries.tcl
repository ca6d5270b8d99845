# VIEW CORNERS
# Corners are named as sign-off names them, after the standard-cell Liberty.
# The SRAMs have no -40 C view, so the fast corner takes their -55 C one, as
# sign-off does.
set view_corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

proc sram_corner {corner} {
  return [string map {m40C m55C} $corner]
}

# The platform's copies come first, then the PDK's, as sign-off reads them.
proc view_file {kind name} {
  set library [expr {[string match RM_* $name] ? "sg13g2_sram" : "sg13g2_stdcell"}]
  foreach file [list $::env(PLATFORM_DIR)/$kind/$name $::env(PDK)/$library/$kind/$name] {
    if {[file exists $file]} {
      return $file
    }
  }
  error "no $kind view $name in the platform or the PDK"
}

proc liberty_files {corner} {
  global sram_masters
  set files [list [view_file lib sg13g2_stdcell_$corner.lib]]
  foreach master $sram_masters {
    lappend files [view_file lib ${master}_[sram_corner $corner].lib]
  }
  return $files
}

# With a corner name, the files go to that corner of a session that has
# several; without one, the session has a single corner.
proc read_corner_libraries {corner {session_corner {}}} {
  foreach file [liberty_files $corner] {
    if {$session_corner eq {}} {
      read_liberty $file
    } else {
      read_liberty -corner $session_corner $file
    }
  }
}

proc read_layout_libraries {} {
  global sram_masters
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef [view_file lef $master.lef]
  }
}

# SIGN-OFF CONSTRAINTS
# The SDC files are read in order as sign-off reads them: the tree is built,
# the mode is set, and the functional period is the database's own. Shift
# keeps the 40 ns of the SDC.
proc read_signoff_constraints {sdc_files mode period} {
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  if {$mode eq "func"} {
    set ::env(CLOCK_PERIOD) $period
  } else {
    unset -nocomplain ::env(CLOCK_PERIOD)
  }
  foreach sdc_file $sdc_files {
    read_sdc $sdc_file
  }
  unset -nocomplain ::env(SIGNOFF_MODE) ::env(CLOCK_PERIOD)
  set_propagated_clock [all_clocks]
}
