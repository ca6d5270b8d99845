source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/lp/settings.tcl

set pdk $::env(PDK)
set image_file [file normalize $::env(LAYOUT_IMAGE)]
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  set lef $platform/lef/$master.lef
  if {![file exists $lef]} {
    set lef $pdk/sg13g2_sram/lef/$master.lef
  }
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

if {![gui::enabled]} {
  error "lp image: the GUI is off, run openroad with -gui"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GATES AND THEIR BRANCHES
# The new gates, the buffers below them and the flops they clock, found by
# walking each gate's output through buffers and inverters. No Liberty is
# read here, so a cell is told by its master's name and a flop by its CLK pin.
proc is_power_gate {inst} {
  global power_gate_patterns clock_gate_cell
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    return 0
  }
  foreach pattern $power_gate_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return {}
}

set gates {}
set buffers {}
set flops {}
foreach inst [$block getInsts] {
  if {![is_power_gate $inst]} {
    continue
  }
  lappend gates $inst
  set queue [list [output_net $inst]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $load
      } elseif {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master] && [set next [output_net $load]] ne {}} {
        lappend buffers $load
        lappend queue $next
      } else {
        error "lp image: [$load getName] ($master) below [$inst getName] is neither a buffer nor a flop"
      }
    }
  }
}
if {[llength $gates] != $power_gate_count} {
  error "lp image: [llength $gates] gates of the power patch, $power_gate_count expected"
}

# Highlight groups 1, 2 and 4 are yellow, cyan and red.
foreach inst $flops {
  gui::highlight_inst [$inst getName] 1
}
foreach inst $buffers {
  gui::highlight_inst [$inst getName] 2
}
foreach inst $gates {
  gui::highlight_inst [$inst getName] 4
}
puts "lp image: [llength $gates] gates, [llength $buffers] buffers below them, [llength $flops] flops behind them"

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# MACRO LABELS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  regsub {(\.u_sram)?\.u_macro$} $name {} name
  if {[regexp {gen_bank\[([0-9]+)\]} $name -> bank]} {
    set label "bank $bank"
  } else {
    set label [lindex [split $name .] end]
  }
  set box [$inst getBBox]
  add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                         [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -anchor center -color black -size 22 $label
}

# LEGEND
set die [$block getDieArea]
set x [expr {[$die xMax] / double($dbu) + 40.0}]
set y [expr {[$die yMax] / double($dbu) - 40.0}]
foreach {label colour} [list "new gates ([llength $gates])" red "their buffers ([llength $buffers])" cyan \
                          "flops behind them ([llength $flops])" yellow] {
  add_label -position [list $x $y] -anchor "left center" -color $colour -size 22 $label
  set y [expr {$y - 50.0}]
}

set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
            [expr {[$die xMax] / double($dbu) + 700.0}] [expr {[$die yMax] / double($dbu)}]]
file delete $image_file
save_image -area $area -width 2000 $image_file
if {![file exists $image_file]} {
  error "lp image: $image_file was not written"
}
