set platform $::env(PLATFORM_DIR)
set pdk $::env(PDK)
set corner $::env(GATING_CORNER)
set spef_file $::env(GATING_SPEF)
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/lp/settings.tcl

foreach file [list $::env(GATING_DEF) $spef_file $::env(SDC_FILE)] {
  if {![file exists $file]} {
    puts stderr "lp-gating: $file does not exist"
    exit 1
  }
}

# LIBRARIES
# One corner a session, as the sign-off times them.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach master $sram_masters {
  set lef $platform/lef/$master.lef
  if {![file exists $lef]} {
    set lef $pdk/sg13g2_sram/lef/$master.lef
  }
  read_lef $lef
  set lib [glob -nocomplain $pdk/sg13g2_sram/lib/${master}_[lindex [split $corner _] 0]_*.lib]
  if {[llength $lib] != 1} {
    puts stderr "lp-gating: no single $corner view of $master"
    exit 1
  }
  read_liberty [lindex $lib 0]
}
read_def $::env(GATING_DEF)

set ::clock_tree_built 1
set ::env(CLOCK_PERIOD) 8.3333
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $spef_file

# GATE ENABLES
# Setup and hold at the GATE pin of every clock gate, the new ones and the
# compact's apart.
set new_pins {}
set old_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  set pin [get_pins "[string map {\[ \\\[ \] \\\]} [$inst getName]]/GATE"]
  set new 0
  foreach pattern $power_gate_patterns {
    if {[string match $pattern [$inst getName]]} {
      set new 1
    }
  }
  if {$new} {
    lappend new_pins $pin
  } else {
    lappend old_pins $pin
  }
}
if {[llength $new_pins] != $power_gate_count} {
  puts stderr "lp-gating: [llength $new_pins] new gates found, $power_gate_count expected"
  exit 1
}

proc worst {pins delay} {
  set paths [find_timing_paths -to $pins -path_delay $delay -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    puts stderr "lp-gating: no $delay path to the gate enables"
    exit 1
  }
  set path [lindex $paths 0]
  return [format "%8.3f ns  %s to %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set out [open $::env(GATING_REPORT) w]
foreach {label pins} [list "new gates ([llength $new_pins])" $new_pins "compact's gates ([llength $old_pins])" $old_pins] {
  puts $out [format "%-6s %-22s setup %s" $corner $label [worst $pins max]]
  puts $out [format "%-6s %-22s hold  %s" $corner $label [worst $pins min]]
}
close $out
