source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl

load_stage 2_pins

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE NET
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# FLOP SWAP
# Every flop is rebuilt as its scan twin with the same name and connections.
# The scan data inputs stay open until the chains are stitched after global
# placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_map $master_name]} {
    continue
  }
  set scan_master [$db findMaster [dict get $scan_map $master_name]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

# Clock gates are sequential too, but take no part in the chains.
set remaining {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && [$master findMTerm SCD] eq "NULL"
      && [$master findMTerm GCLK] eq "NULL"} {
    lappend remaining "[$inst getName] ([$master getName])"
  }
}

read_constraints $repair_period
save_stage 3_scan
report_stage 3_scan

set report [open $reports_dir/3_scan.rpt a]
puts $report "flops swapped for scan flops  $swapped"
puts $report "registers left without scan   [llength $remaining]"
foreach entry $remaining {
  puts $report "  $entry"
}
close $report
