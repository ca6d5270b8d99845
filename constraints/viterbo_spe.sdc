# MODE AND PERIOD
# Sign-off sets SIGNOFF_MODE to func or shift. Synthesis and the layout flow leave it unset, so that scan_en
# and test_mode stay free and one set of constraints closes both modes at the tighter functional budgets.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
switch -- $mode {
    flow { set period 8.33 }
    func { set period 8.6957 }
    shift { set period 40.0 }
    default { error "SIGNOFF_MODE is func, shift or unset, not '$mode'" }
}
if {[info exists ::env(CLOCK_PERIOD)] && $::env(CLOCK_PERIOD) ne ""} {
    set period $::env(CLOCK_PERIOD)
}

# CLOCK
create_clock -name clk_core -period $period [get_ports clk_core]

# Setup uncertainty is 3% of the period, rounded up to 0.1 ps so that it never falls below the limit
set_clock_uncertainty -setup [expr {ceil(0.03 * $period * 1e4 - 1e-6) / 1e4}] [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk_core]
}

# TEST CONTROLS
if {$mode eq "func"} {
    # Functional mode holds scan shift off
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode releases the reset through the synchronizer, not the test bypass
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode selects the scan input of every flop and opens every clock gate through its test pin
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode bypasses the reset synchronizer, so the tester drives the flop resets from rst_n
    set_case_analysis 1 [get_ports test_mode]
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
# Delays count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Scan shift gives every port 40% of its period, whatever its functional share
proc set_port_budget {ports share mode period outside} {
    if {$mode eq "shift"} {
        set share 0.40
    }
    set delay [expr {$share * $period}]
    set inputs {}
    set outputs {}
    foreach port [get_ports $ports] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $delay $inputs
        set_input_delay {*}$outside -min 0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0.0 $outputs
    }
}

# Host command
set_port_budget hc_* 0.504 $mode $period $outside

# Host data
set_port_budget hd_* 0.396 $mode $period $outside

# Member command
set_port_budget mc_* 0.552 $mode $period $outside

# Completion
set_port_budget cp_* 0.45 $mode $period $outside

# Scan and test
set_port_budget {scan_* test_mode} 0.50 $mode $period $outside

# RESET
# rst_n is asserted asynchronously and released through the two-flop spe_reset_sync, so it has no clocked
# budget. Bound the pin-to-flop delay to half a period instead, which also covers the test-mode bypass.
set_max_delay [expr {0.5 * $period}] -ignore_clock_latency -from [get_ports rst_n]
# No hold check on rst_n: assertion is asynchronous, release passes the synchronizer in functional mode, and
# the pin stays static while scan shifts
set_false_path -hold -from [get_ports rst_n]
