source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/views/libraries.tcl

set corner $::env(VIEWS_CORNER)
set spef $::env(VIEWS_SPEF)
if {[lsearch -exact $view_corners $corner] < 0} {
  error "unknown corner $corner, not one of $view_corners"
}

# One corner a session, because a model written with several corners loaded
# takes figures of another corner.
read_corner_libraries $corner
read_db $::env(VIEWS_DATABASE)
read_spef $spef

# The clock port gets no driving cell: a model written with one can count that
# cell's delay into every arc, and the chip drives the clock pin itself.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach port [all_inputs] {
    dict set clock_ports [get_full_name $port] 1
  }
  foreach port [all_inputs -no_clocks] {
    dict unset clock_ports [get_full_name $port]
  }
  set ports {}
  foreach port [lindex $args end] {
    if {![dict exists $clock_ports [get_full_name $port]]} {
      lappend ports $port
    }
  }
  if {[llength $ports] > 0} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
read_signoff_constraints $::env(SDC_FILES) func $::env(VIEWS_PERIOD)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# The port budgets measured the tree with the loads set before them, so the
# parasitics are read again.
read_spef $spef
report_checks -path_delay min_max -format end -group_path_count 3

write_timing_model -library_name $::env(VIEWS_NAME)_$corner -cell_name $::env(DESIGN_NAME) $::env(VIEWS_MODEL)
