# PLACEMENT REGIONS
# A region takes the registers of a unit or register stage by name, and the
# logic in their fanin up to the registers before them. The placer closes a
# region that holds cells to every other cell, so each box is sized to its
# own cells. The regions guide global placement and are released before
# repair.
proc core_box {x1 y1 x2 y2} {
  global core_margin_x core_margin_y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {round(($core_margin_x + $x1) * $dbu)}] [expr {round(($core_margin_y + $y1) * $dbu)}] \
            [expr {round(($core_margin_x + $x2) * $dbu)}] [expr {round(($core_margin_y + $y2) * $dbu)}]]
}

proc make_region {name boxes insts} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential] && [$inst findITerm CLK] ne "NULL"
                && [$inst findITerm GATE] eq "NULL"}]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential]}]
}

# Logic cells in the fanin of the given registers, up to registers, macros
# and ports, that no earlier region has taken.
proc fanin_logic {registers} {
  global claimed
  set found {}
  set queue {}
  foreach register $registers {
    foreach iterm [$register getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SCE SCD}} {
        lappend queue [$iterm getNet]
      }
    }
  }
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || ![is_logic $inst] || [dict exists $claimed [$inst getId]]} {
        continue
      }
      dict set claimed [$inst getId] 1
      lappend found $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $found
}

proc cell_area {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set claimed {}
set region_table {}

# PORT STAGES
# Each port's stage, taken from the netlist, goes first into a strip of rows
# at its pins, with the logic in its fanin and any whole units named for it.
# A strip is as deep as its cells fill to port_stage_density, and is cut out
# of the boxes of the unit regions below.
source $::env(FLOW_DIR)/port_stages.tcl

proc box_minus {box cut} {
  lassign $box x1 y1 x2 y2
  lassign $cut cx1 cy1 cx2 cy2
  if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
    return [list $box]
  }
  set pieces {}
  if {$cy2 < $y2} {
    lappend pieces [list $x1 $cy2 $x2 $y2]
  }
  if {$cy1 > $y1} {
    lappend pieces [list $x1 $y1 $x2 $cy1]
  }
  set low [expr {max($y1, $cy1)}]
  set high [expr {min($y2, $cy2)}]
  if {$cx1 > $x1} {
    lappend pieces [list $x1 $low $cx1 $high]
  }
  if {$cx2 < $x2} {
    lappend pieces [list $cx2 $low $x2 $high]
  }
  return $pieces
}

set stages [port_stages $block]
set stage_strips {}
foreach {group span patterns} $port_stage_regions {
  if {![dict exists $stages $group]} {
    error "port group $group has no stage in the netlist"
  }
  set registers {}
  foreach inst [dict values [dict get $stages $group]] {
    if {![dict exists $claimed [$inst getId]]} {
      dict set claimed [$inst getId] 1
      lappend registers $inst
    }
  }
  foreach inst [$block getInsts] {
    if {[is_register $inst] && ![dict exists $claimed [$inst getId]]} {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          dict set claimed [$inst getId] 1
          lappend registers $inst
          break
        }
      }
    }
  }
  set members [concat $registers [fanin_logic $registers]]
  lassign $span x1 y1 x2 depth_limit
  set depth [expr {max(2 * $row_height, [cell_area $members] / $port_stage_density / ($x2 - $x1))}]
  if {$depth > $depth_limit} {
    error [format "stage of %s needs %.1f um of rows at its pins, more than the %.1f um there" $group $depth $depth_limit]
  }
  set strip [list $x1 $y1 $x2 [expr {$y1 + $depth}]]
  lappend stage_strips $strip
  set name "${group}_stage"
  set absolute [list [core_box {*}$strip]]
  make_region $name $absolute $members
  lappend region_table [list $name [llength $members] [cell_area $members] $absolute]
}

# SRAM CAPTURE REGISTERS
# Registers that an SRAM's data outputs load directly.
proc capture_registers {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [is_register $inst] && [lsearch -exact $found $inst] < 0} {
        lappend found $inst
      }
    }
  }
  return $found
}

# BANK PAIRS
# Each pair channel takes both banks' own registers (capture and holding),
# the logic into the banks' inputs, and the first gate of the release
# multiplexer, which joins one bit of the two banks. Half as many read bits
# then leave the channel.
proc bank_prefix {macro} {
  set name [$macro getName]
  set at [string first .u_sram. $name]
  if {$at < 0} {
    error "bank $name is not inside a bank wrapper"
  }
  return [string range $name 0 $at]
}

proc input_logic {macro} {
  global claimed
  set found {}
  set queue {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || ![is_logic $inst] || [dict exists $claimed [$inst getId]]} {
        continue
      }
      dict set claimed [$inst getId] 1
      lappend found $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $found
}

proc register_loads {registers} {
  global claimed
  set found {}
  foreach register $registers {
    set net [[$register findITerm Q] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_logic $inst] && ![dict exists $claimed [$inst getId]]} {
        dict set claimed [$inst getId] 1
        lappend found $inst
      }
    }
  }
  return $found
}

set halo [expr {round($macro_halo * $dbu)}]
set pair_banks {}
set pair_count 0
foreach channel [pair_channels] {
  lassign $channel x1 y1 x2 y2
  set banks {}
  foreach macro [$block getInsts] {
    set box [$macro getBBox]
    if {[[$macro getMaster] isBlock] && [$box xMin] == round($x1 * $dbu)
        && ([$box yMax] == round($y1 * $dbu) || [$box yMin] == round($y2 * $dbu))} {
      lappend banks $macro
    }
  }
  if {[llength $banks] != 2} {
    error "pair channel $channel lies between [llength $banks] banks"
  }
  set registers {}
  set captures {}
  foreach bank $banks {
    lappend pair_banks [$bank getId]
    set prefix [bank_prefix $bank]
    foreach inst [$block getInsts] {
      if {[is_register $inst] && ![dict exists $claimed [$inst getId]]
          && [string first $prefix [$inst getName]] == 0} {
        lappend registers $inst
        dict set claimed [$inst getId] 1
      }
    }
    lappend captures {*}[capture_registers $bank]
  }
  set members [concat $registers [fanin_logic $registers]]
  foreach bank $banks {
    lappend members {*}[input_logic $bank]
  }
  lappend members {*}[register_loads $captures]
  set box [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu) + $halo}] \
             [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu) - $halo}]]
  set name "pair_[incr pair_count]"
  make_region $name [list $box] $members
  lappend region_table [list $name [llength $members] [cell_area $members] [list $box]]
}

# OTHER SRAMS
# Their capture registers stand in the rows along the pin edge just outside
# the halo, as many rows deep as they fill to half.
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || [lsearch -exact $pair_banks [$macro getId]] >= 0} {
    continue
  }
  set members [capture_registers $macro]
  if {[llength $members] == 0} {
    error "no capture register at the outputs of [$macro getName]"
  }
  foreach inst $members {
    dict set claimed [$inst getId] 1
  }
  set box [$macro getBBox]
  set width [expr {[$box dx] / double($dbu)}]
  set rows [expr {max(2, int(ceil([cell_area $members] / 0.5 / $width / $row_height)))}]
  set depth [expr {round($rows * $row_height * $dbu)}]
  if {[$macro getOrient] eq "MX"} {
    set strip [list [$box xMin] [expr {[$box yMax] + $halo}] [$box xMax] [expr {[$box yMax] + $halo + $depth}]]
  } else {
    set strip [list [$box xMin] [expr {[$box yMin] - $halo - $depth}] [$box xMax] [expr {[$box yMin] - $halo}]]
  }
  set name "capture_[string map {\\ {} . _ [ {} ] {}} [$macro getName]]"
  make_region $name [list $strip] $members
  lappend region_table [list $name [llength $members] [cell_area $members] [list $strip]]
}

# UNITS AND REGISTER STAGES
foreach {name boxes patterns} $regions {
  set registers {}
  foreach inst [$block getInsts] {
    if {![is_register $inst] || [dict exists $claimed [$inst getId]]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend registers $inst
        dict set claimed [$inst getId] 1
        break
      }
    }
  }
  if {[llength $registers] == 0} {
    error "region $name takes no register"
  }
  set members [concat $registers [fanin_logic $registers]]
  foreach strip $stage_strips {
    set boxes [concat {*}[lmap box $boxes {box_minus $box $strip}]]
  }
  set absolute [lmap box $boxes {core_box {*}$box}]
  make_region $name $absolute $members
  lappend region_table [list $name [llength $members] [cell_area $members] $absolute]
}

puts "\nPLACEMENT REGIONS"
puts [format "%-44s %6s %10s %10s %7s  %s" region cells "cells um2" "box um2" density box]
foreach entry $region_table {
  lassign $entry name count area boxes
  set box_area 0.0
  set corners {}
  foreach box $boxes {
    lassign [lmap value $box {expr {$value / double($dbu)}}] x1 y1 x2 y2
    set box_area [expr {$box_area + ($x2 - $x1) * ($y2 - $y1)}]
    lappend corners [format "(%.1f %.1f %.1f %.1f)" $x1 $y1 $x2 $y2]
  }
  puts [format "%-44s %6d %10.0f %10.0f %6.1f%%  %s" $name $count $area $box_area \
          [expr {100.0 * $area / $box_area}] [join $corners]]
}
