source $::env(FLOW_DIR)/settings.tcl

read_db $::env(VIEWS_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set name $::env(VIEWS_NAME)
set views_dir $::env(VIEWS_DIR)

# ABSTRACT
# Every layer in use is blocked over the whole die. The obstructions are cut
# around the pins afterwards.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_RAW_LEF)

# NETLISTS
# The timing netlist leaves out the cells without signal pins (fill and
# decap). Antenna diodes stay, because they load their nets and the SPEF
# names their pins. The LVS netlist leaves out only the fill, which holds no
# devices.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0 && ![$master isBlock]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views_dir/$name.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $views_dir/$name.pg.v

# PIN TABLE
# Signal pins are numbered along their edge, south pins from west to east and
# west pins from south to north. Supply straps are numbered from west to east.
proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {$supply} {
        set edge none
        set along $x
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set along $x
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set along $y
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set along $x
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along $y
      } else {
        error "pin [$bterm getName] does not touch the die edge"
      }
      set group [expr {$supply ? [$bterm getName] : $edge}]
      set rank [lsearch -exact {south west north east VDD VSS} $group]
      lappend rows [list $rank $group $along [$bterm getName] [string tolower [$bterm getIoType]] \
                      [string tolower [$bterm getSigType]] $edge $layer [microns $x] [microns $y] \
                      [microns [expr {[$box xMax] - [$box xMin]}]] [microns [expr {[$box yMax] - [$box yMin]}]]]
    }
  }
}

set table [open $views_dir/${name}_pins.csv w]
puts $table "order,pin,direction,use,edge,layer,x_um,y_um,width_um,height_um"
set order {}
foreach row [lsort -integer -index 0 [lsort -real -index 2 $rows]] {
  set group [lindex $row 1]
  dict incr order $group
  puts $table [join [concat [dict get $order $group] [lrange $row 3 end]] ,]
}
close $table
