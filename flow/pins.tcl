source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/pin_order.tcl

load_stage 1_floorplan
read_constraints $repair_period

proc expand_buses {pins} {
  set names {}
  foreach pin $pins {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pin -> bus first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$bus\[$bit\]"
      }
    } else {
      lappend names $pin
    }
  }
  return $names
}

# Pins of a group are spread evenly over its stretch of the edge, each on a
# routing track of its layer.
proc place_edge_pins {groups edge layer pitch} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach {group first last pins} $groups {
    set names [expand_buses $pins]
    set count [llength $names]
    set step [expr {$count > 1 ? ($last - $first) / double($count - 1) : 0}]
    set index 0
    foreach name $names {
      if {[llength [get_ports -quiet $name]] != 1} {
        error "pin order names $name, which is not a port"
      }
      set along [expr {round(($first + $index * $step) / $pitch) * $pitch}]
      if {$edge eq "south"} {
        set location [list $along [expr {[$die yMin] / double($dbu)}]]
      } else {
        set location [list [expr {[$die xMin] / double($dbu)}] $along]
      }
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
      incr index
    }
  }
}

# SOUTH AND WEST EDGES
place_edge_pins $south_pins south $pin_layer_south $track_pitch_x
place_edge_pins $west_pins west $pin_layer_west $track_pitch_y

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a place in the pin order: $unplaced"
}

save_stage 2_pins
report_stage 2_pins
