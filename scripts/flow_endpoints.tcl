source $::env(FLOW_DIR)/load.tcl

read_physical_libraries
read_def $::env(ENDPOINTS_DEF)
set ::clock_tree_built 1
read_constraints $base_period func
read_corner_parasitics $::env(ENDPOINTS_SPEF)

# WORST SETUP ENDPOINTS
set count $::env(ENDPOINTS_COUNT)
set ends {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1] {
  lappend ends [list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
                  [get_full_name [get_property $path startpoint]]]
}
if {[llength $ends] == 0} {
  error "no timed setup endpoint"
}
set out [open $::env(ENDPOINTS_OUT) w]
foreach end [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]] {
  puts $out [format "%.4f\t%s\t%s" {*}$end]
}
close $out
puts "[llength $ends] endpoints, worst [format %.4f [lindex [lsort -real -index 0 $ends] 0 0]] ns"
