source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl

load_stage 5_global
set report_file $reports_dir/ci_checks.rpt
close [open $report_file w]
set failures {}

# CONSTRAINTS
# read_constraints stops the run on a name that matches nothing.
read_constraints $repair_period
set_dont_use $dont_use_cells
set_wire_values

# LEGALIZATION
# The supply check needs the cells on their rows.
detailed_placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "illegal placement: $message"
}

# UNCONSTRAINED ENDPOINTS
set constrained [tee -file $report_file -append -quiet {check_setup -verbose -unconstrained_endpoints -no_clock}]
if {!$constrained} {
  lappend failures "unconstrained endpoints or unclocked registers"
}

# MACROS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name is turned to [$inst getOrient]"
  }
  foreach other $macros {
    if {[$other getId] <= [$inst getId]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# SUPPLY PINS
set open_supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply_pins
      if {$open_supply_pins <= 20} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {tee -file $report_file -append -quiet [list check_power_grid -net $net]} message]} {
    lappend failures "supply net $net: $message"
  }
}

# PLACED DESIGN
write_db $results_dir/placed.odb
write_def $results_dir/placed.def
write_verilog $results_dir/placed.v

set output [open $report_file a]
puts $output "\nmacros checked        [llength $macros]"
puts $output "open supply pins      $open_supply_pins"
puts $output "failures              [llength $failures]"
foreach failure $failures {
  puts $output "  $failure"
}
close $output
if {[llength $failures] > 0} {
  error "flow checks failed:\n  [join $failures "\n  "]"
}
puts "Flow checks passed, placed design in $results_dir/placed.def"
