source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/views/libraries.tcl

set mode $::env(VIEWS_MODE)
set output $::env(VIEWS_SDC)

# All three corners are loaded, so that the port budgets count from the
# register nearest the mean clock arrival at every corner. One file then
# serves each corner.
define_corners {*}$view_corners
foreach corner $view_corners {
  read_corner_libraries $corner $corner
}
read_layout_libraries
read_def $::env(VIEWS_DEF)
foreach corner $view_corners {
  read_spef -corner $corner $::env(VIEWS_SPEF_DIR)/$corner.spef
}

read_signoff_constraints $::env(SDC_FILES) $mode $::env(VIEWS_PERIOD)
write_sdc -no_timestamp -digits 6 $output

# The file must stand alone: no sourced helper, no environment variable and
# no arrival measured at read time.
set in [open $output]
set text [read $in]
close $in
foreach pattern {{^\s*source\s} {env\(} {::env} {mean_clock_arrival} {at_mean_arrival}} {
  if {[regexp -line -- $pattern $text line]} {
    file delete $output
    error "$output is not self-contained: $line"
  }
}
foreach corner $view_corners {
  puts [format "mean clock arrival at the %s corner: %.3f ns" $corner [mean_clock_arrival clk_core $corner]]
}
