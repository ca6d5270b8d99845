set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

# LIBRARIES
# The standard cells come first because the first library sets the units; the SRAM views follow
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)
set_thread_count 4

# Scan flops are swapped in after the floorplan and delay cells are left to hold repair. The design has
# no latch, bus keeper or three-state net, and every clock gate is an instantiated sg13g2_slgcp_1.
set_dont_use {sg13g2_sdf* sg13g2_dlygate4sd* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*}

# REGISTERS
# Registers keep their names and polarity, and equal or constant ones are not merged, so that the netlist
# pairs register by register with the RTL in the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top

# The clock gates are wrapped cells of the RTL; an always-enabled one would otherwise be swept away
foreach cell [get_cells -hierarchical *.u_cell] {
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        set_dont_touch $cell
    }
}

# CONSTRAINTS
set ::env(CLOCK_PERIOD) 8.33
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The stream table's match-update loop spreads over a crowded region of the floorplan. Build it for
# 5.5 ns, so that about 2.5 ns of the period are left for the wires between the entries.
set entries [get_cells {u_stream_detect.entry[*].*}]
set_max_delay 5.5 -from $entries -to $entries

# SYNTHESIS
# Register paths are built with 5% more delay than the sign-off derate, which leaves placement about
# 0.4 ns at 8.33 ns for wires and the longer setup of the scan flops
set_layout_estimate -figures {derate 0.05}
file delete -force $out/stages
synthesize -effort high -stages $out/stages
write_netlist $out/$top.v

# REPORTS
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 40 -format end > $out/endpoints.txt
report_checks -path_count 10 > $out/paths.txt
report_cell_usage > $out/usage.txt
report_check_types > $out/electrical.txt

# SRAM reads and the detector loop
file delete $out/sram_reads.txt
foreach macro [get_cells * -filter "is_macro == 1"] {
    report_checks -from $macro -format end >> $out/sram_reads.txt
}
set entries [get_cells {u_stream_detect.entry[*].*}]
report_checks -from $entries -to $entries -path_count 5 > $out/detector_loop.txt

# CELL COUNT
set total 0
set buffers 0
set flops 0
set gates 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set kind [get_property $cell ref_name]
    set area [get_property $cell area]
    incr total
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[string match sg13g2_*df* $kind]} {
        incr flops
    } elseif {$kind eq "sg13g2_slgcp_1"} {
        incr gates
    }
}
set report [open $out/cells.txt w]
puts $report [format "%-24s %12s" cells $total]
puts $report [format "%-24s %12s" cells_without_buffers [expr {$total - $buffers}]]
puts $report [format "%-24s %12s" buffers $buffers]
puts $report [format "%-24s %12s" flops $flops]
puts $report [format "%-24s %12s" clock_gates $gates]
puts $report [format "%-24s %12s" macros $macros]
puts $report [format "%-24s %12.1f" cell_area_um2 $cell_area]
puts $report [format "%-24s %12.1f" macro_area_um2 $macro_area]
close $report
