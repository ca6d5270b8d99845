# One round of the timing ECO on a routed database. It times the database at
# the ECO period with the sign-off's parasitics of its start database,
# repairs setup and hold by sizing and buffering alone, places the changed
# cells with every other cell held, reroutes the nets that they touch, cures
# antennas by metal bridges, refills and joins the supplies.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/summary.tcl
source $::env(ECO_SETTINGS)

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set summary [open $reports_dir/round.summary w]

proc note {text} {
  global summary
  puts $summary $text
  flush $summary
  puts $text
}

# TIMING
# The start is timed with the sign-off's own parasitics of the start
# database (ECO_START_SPEF, a folder with one SPEF a corner). The round's own
# extraction, scaled as the sign-off scales it, times the result for the
# record; the figure that counts is the sign-off's on the new database.
set parasitics_of(before) {
  read_spef -corner slow $::env(ECO_START_SPEF)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(ECO_START_SPEF)/fast_1p32V_m40C.spef
}
set parasitics_of(after) {
  read_corner_parasitics $results_dir/after.spef
}

# A speed grade's own constraints follow the base constraints in every
# reading, in the same mode.
proc read_round_constraints {period {mode {}}} {
  global eco_constraints
  read_constraints $period $mode
  foreach sdc $eco_constraints {
    if {$mode ne {}} {
      set ::env(SIGNOFF_MODE) $mode
    }
    read_sdc $sdc
    unset -nocomplain ::env(SIGNOFF_MODE)
  }
}

proc extracted {name} {
  global rules results_dir
  extract_parasitics -ext_model_file $rules
  write_spef $results_dir/$name.spef
}

proc load_parasitics {name} {
  global parasitics_of results_dir
  eval $parasitics_of($name)
}

# Worst endpoints with their slack, over all path groups, for the record and
# for the comparison with the sign-off's timing
proc write_ends {file side scene} {
  global eco_report_ends
  set ends {}
  foreach end [find_timing_paths -path_delay $side -scene $scene -group_path_count $eco_report_ends \
                 -endpoint_path_count 1] {
    lappend ends [list [get_property $end slack] [get_full_name [get_property $end endpoint]] \
                    [get_full_name [get_property $end startpoint]]]
  }
  set out [open $file w]
  foreach end [lrange [lsort -real -index 0 $ends] 0 [expr {$eco_report_ends - 1}]] {
    puts $out [format "%.4f\t%s\t%s" {*}$end]
  }
  close $out
}

# Decisions go by the flow's constraints at the ECO period, which time the
# scan paths as well; the endpoint lists are also written in the functional
# mode, as the sign-off times it.
proc report_timing_state {name} {
  global reports_dir eco_period
  set setup [worst_slack max slow]
  set hold [worst_slack min fast]
  note [format "%-8s setup wns slow %.4f tns %s  hold wns fast %.4f slow %.4f" $name \
          $setup [total_negative_slack max] $hold [worst_slack min slow]]
  write_ends $reports_dir/$name.setup.tsv max slow
  write_ends $reports_dir/$name.hold.tsv min fast
  tee -file $reports_dir/$name.paths.rpt -quiet \
    {report_checks -path_delay max -scene slow -group_path_count 5 -fields {slew capacitance fanout} -digits 4}
  tee -file $reports_dir/$name.paths.rpt -append -quiet \
    {report_checks -path_delay min -scene fast -group_path_count 5 -fields {slew capacitance fanout} -digits 4}
  read_round_constraints $eco_period func
  load_parasitics $name
  note [format "%-8s func mode: setup wns slow %.4f  hold wns fast %.4f" $name \
          [worst_slack max slow] [worst_slack min fast]]
  write_ends $reports_dir/$name.func.setup.tsv max slow
  write_ends $reports_dir/$name.func.hold.tsv min fast
  # A second reading of the constraints keeps the functional mode's case
  # analysis unless it is taken off.
  unset_case_analysis [get_ports {scan_en test_mode}]
  read_round_constraints $eco_period
  load_parasitics $name
  return [list $setup $hold]
}

# CELLS
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# DATABASE
read_db $::env(ECO_FROM)
set ::clock_tree_built 1
read_round_constraints $eco_period
set_dont_use $dont_use_cells
set_wire_values
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Registers and clock gates keep their cells where the settings hold them, so
# that no clock leaf net is routed again and every sink keeps its arrival.
if {$eco_hold_registers} {
  set_dont_touch [all_registers -cells]
  note "registers held [llength [all_registers -cells]]"
}
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# BEFORE
load_parasitics before
lassign [report_timing_state before] setup hold
set repair_setup [expr {$setup < $eco_setup_margin}]
set repair_hold [expr {$hold < $eco_hold_margin}]
note "repair setup $repair_setup hold $repair_hold"

if {$repair_setup || $repair_hold} {
  set before [cell_states]
  remove_fillers
  global_route -start_incremental

  # REPAIR
  # Sizes and buffers alone: no pin swaps, clones, rebuilt logic or moves.
  if {$repair_setup} {
    repair_timing -setup -setup_margin $eco_setup_margin -sequence {size buffer} \
      -skip_pin_swap -skip_gate_cloning -skip_remap -skip_cell_moves
  }
  if {$repair_hold} {
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_pin_swap -skip_gate_cloning \
      -skip_remap -skip_cell_moves
  }

  # PLACEMENT
  # New and resized cells are legalized with every other cell held.
  set changed {}
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} continue
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # ROUTING
  # Nets on a changed or moved cell lose their wires and are routed again.
  set after [cell_states]
  set touched {}
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  note "cells changed [llength $changed] nets rerouted [dict size $touched]"
  global_route -end_incremental
  detailed_route -output_drc $reports_dir/round.drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -bridge_antennas -verbose 1
  note "router violations [detailed_route_num_drvs]"

  # FILL AND SUPPLIES
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
}

tee -file $reports_dir/round.antenna.rpt -quiet check_antennas
tee -file $reports_dir/round.wiring.rpt -quiet check_wiring

# AFTER
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells $fill_cells $results_dir/final.v
extracted after
load_parasitics after
report_timing_state after
close $summary
