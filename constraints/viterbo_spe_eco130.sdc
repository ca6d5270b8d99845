# PORT BUDGETS AT 130 MHZ
# Read after the base constraints by the 130 MHz level alone. The outside
# delays stay at their 120 MHz values in ns, because the fabric around the
# block does not speed up with its clock. As shares of 7.6923 ns they are
# 54.6%, 42.9%, 59.8% and 48.75% (4.19999, 3.29999, 4.59999 and 3.74999 ns),
# so each delay below is at least its share. The shift mode keeps the base's
# budgets.
set grade_mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set grade_mode $::env(SIGNOFF_MODE)
}

if {$grade_mode ne "shift"} {
    source /opt/signoff/sdc.tcl
    set grade_outside [at_mean_arrival clk_core]

    foreach {ports delay} {
        hc_* 4.2
        hd_* 3.3
        mc_* 4.6
        cp_* 3.75
    } {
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
            set_input_delay {*}$grade_outside -max $delay $inputs
            set_input_delay {*}$grade_outside -min 0.0 $inputs
        }
        if {[llength $outputs]} {
            set_output_delay {*}$grade_outside -max $delay $outputs
            set_output_delay {*}$grade_outside -min 0.0 $outputs
        }
    }
}
