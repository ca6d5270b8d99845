set platform $::env(PLATFORM_DIR)
set pdk $::env(PDK)
set def_file $::env(ESTIMATE_DEF)
set spef_file $::env(ESTIMATE_SPEF)
set activity $::env(ESTIMATE_PIN_ACTIVITY)
set report_file $::env(ESTIMATE_REPORT)
set started [clock seconds]

proc refuse {message} {
  puts stderr "power-estimate: $message"
  exit 1
}

foreach file [list $def_file $activity $::env(SDC_FILE)] {
  if {![file exists $file]} {
    refuse "$file does not exist"
  }
}
if {$spef_file ne {} && ![file exists $spef_file]} {
  refuse "$spef_file does not exist"
}

# LIBRARIES
# Typical corner only. The SRAM abstracts come from the platform where it has
# them, as in the layout flow, and their timing views from the kit.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $::env(ESTIMATE_MACROS) {
  set lef $platform/lef/$master.lef
  if {![file exists $lef]} {
    set lef $pdk/sg13g2_sram/lef/$master.lef
  }
  read_lef $lef
  read_liberty $pdk/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}

# LAYOUT
read_def $def_file
set block [ord::get_db_block]
set clock_port [$block findBTerm clk_core]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  refuse "$def_file has no net on clk_core"
}

# CONSTRAINTS
# Before the clock tree the port drives every register and the clock stays
# ideal. A built tree leaves a few buffers on the port net.
set port_loads [llength [[$clock_port getNet] getITerms]]
set ::clock_tree_built [expr {$port_loads < 100}]
set ::env(CLOCK_PERIOD) $::env(ESTIMATE_PERIOD)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
set clock_mode [expr {$::clock_tree_built ? "propagated" : "ideal"}]

# PARASITICS
if {$spef_file ne {}} {
  read_spef $spef_file
  set parasitics "extracted ($spef_file)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ACTIVITY
read_saif -scope $::env(ESTIMATE_SCOPE) $activity
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts -nonewline $annotation

set pins 0
set annotated 0
foreach line [split $annotation \n] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
    incr pins $count
    if {$origin eq "saif"} {
      set annotated $count
    }
  } elseif {[string trim $line] ne {}} {
    refuse "unparsed line of the activity annotation: $line"
  }
}
if {$pins == 0} {
  refuse "the activity annotation lists no pins"
}
set share [expr {double($annotated) / $pins}]
set share_text [format "%d of %d pins (%.1f %%)" $annotated $pins [expr {100.0 * $share}]]
if {$share < $::env(ESTIMATE_MIN_ANNOTATED)} {
  refuse "the activity annotates $share_text, under the [expr {100.0 * $::env(ESTIMATE_MIN_ANNOTATED)}] % needed"
}

# WORKLOAD LENGTH
set in [open $activity]
set header [read $in 4096]
close $in
if {![regexp {\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\s*\)} $header -> multiplier unit]
    || ![regexp {\(DURATION\s+(\d+)\s*\)} $header -> duration]} {
  refuse "$activity has no TIMESCALE or DURATION"
}
set workload_ns [expr {$duration * $multiplier * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]

# POWER
sta::redirect_string_begin
report_power -digits 6
set table [sta::redirect_string_end]

set figures {}
foreach line [split $table \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
         -> group internal switching leakage total]} {
    foreach value [list $internal $switching $leakage $total] {
      if {![string is double -strict $value]} {
        refuse "unparsed power report line: $line"
      }
    }
    dict set figures $group [list $internal $switching $leakage $total]
  }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $figures $group]} {
    refuse "the power report has no $group line"
  }
}

# RECORD
proc milliwatts {watts} {
  format %.3f [expr {1000.0 * $watts}]
}

lassign [dict get $figures Total] internal switching leakage total
set out [open $report_file w]
puts $out "netlist $::env(ESTIMATE_NETLIST)"
puts $out "def $def_file"
puts $out "parasitics $parasitics"
puts $out "clock $clock_mode ($port_loads pins on the port net)"
puts $out "corner typ_1p20V_25C, mode func, period $::env(ESTIMATE_PERIOD) ns"
puts $out "workload_ns [format %.1f $workload_ns]"
puts $out "annotated $share_text"
puts $out "power_mw [milliwatts $total]"
puts $out "internal_mw [milliwatts $internal]"
puts $out "switching_mw [milliwatts $switching]"
puts $out "leakage_mw [milliwatts $leakage]"
foreach {group key} {Sequential sequential Clock clock Combinational combinational Macro macro Pad pad} {
  puts $out "${key}_mw [milliwatts [lindex [dict get $figures $group] 3]]"
}
puts $out $::env(ESTIMATE_SIMULATION)
puts $out "power_seconds [expr {[clock seconds] - $started}]"
puts $out ""
puts -nonewline $out $table
close $out
