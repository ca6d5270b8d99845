# SPARE CELLS
# Clusters of spare gates and flops for metal-only changes, spread over the
# band, the field and the pair channels. Gates are held with every input on
# the cluster's low tie. Flops stay free, because a held flop stops the tree
# builder: their clock is clk_core, D is tied low and RESET_B high, and they
# are in no scan chain. The tie nets are held too, so that repair puts no
# buffer between a tie and a spare input.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_point_free {x y} {
  global block dbu macro_halo
  set keep [expr {round(($macro_halo + 5.0) * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] - $keep && $x < [$box xMax] + $keep
        && $y > [$box yMin] - $keep && $y < [$box yMax] + $keep} {
      return 0
    }
  }
  return 1
}

# CLUSTER POINTS
# A grid over the core, every point clear of the macros and their halos, and
# two points in the middle of each pair channel.
set points {}
set core [$block getCoreArea]
for {set column 0} {$column < $spare_columns} {incr column} {
  for {set row 0} {$row < $spare_rows} {incr row} {
    set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / double($spare_columns))}]
    set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / double($spare_rows))}]
    if {[spare_point_free $x $y]} {
      lappend points [list $x $y]
    }
  }
}
foreach channel [pair_channels] {
  lassign $channel x1 y1 x2 y2
  foreach share {0.25 0.75} {
    lappend points [list [expr {round(($x1 + $share * ($x2 - $x1)) * $dbu)}] \
                      [expr {round(($y1 + $y2) / 2.0 * $dbu)}]]
  }
}

# CLUSTERS
set clock_net [$block findNet $clock_name]
set spare_count 0
set spare_area 0.0
set index 0
foreach point $points {
  lassign $point x y
  set cluster [format "%s_%02d" $spare_prefix $index]
  set ties {}
  foreach {kind master} [list low $spare_tie_low high $spare_tie_high] {
    set tie [odb::dbInst_create $block [$db findMaster $master] ${cluster}_tie_$kind]
    set net [odb::dbNet_create $block ${cluster}_$kind]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    dict set ties $kind $net
  }
  set offset 0
  foreach {master count} $spare_mix {
    set cell [$db findMaster $master]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $cell ${cluster}_[string map {sg13g2_ {}} $master]_$copy]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {$pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$pin eq "RESET_B"} {
          $iterm connect [dict get $ties high]
        } else {
          $iterm connect [dict get $ties low]
        }
      }
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      if {![$cell isSequential]} {
        $inst setDoNotTouch 1
      }
      set offset [expr {$offset + [$cell getWidth]}]
      set spare_area [expr {$spare_area + [$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
      incr spare_count
    }
  }
  foreach net [dict values $ties] {
    $net setDoNotTouch 1
  }
  incr index
}
puts [format "spare cells: %d clusters, %d cells, %.0f um2" $index $spare_count $spare_area]
