source [file dirname [info script]]/../flow/settings.tcl

set pdk $::env(PDK)
set def_file $::env(LAYOUT_DEF)
set image_file [file normalize $::env(LAYOUT_IMAGE)]
set image_width [expr {[info exists ::env(LAYOUT_IMAGE_WIDTH)] ? $::env(LAYOUT_IMAGE_WIDTH) : 2000}]

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  set lef $platform/lef/$master.lef
  if {![file exists $lef]} {
    set lef $pdk/sg13g2_sram/lef/$master.lef
  }
  read_lef $lef
}
read_def $def_file

if {![gui::enabled]} {
  error "layout image: the GUI is off, run openroad with -gui"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UNITS
# Only the registers keep their hierarchical names after synthesis. Every
# other cell takes the unit that most of its neighbours on small signal nets
# already have, round by round. The clock tree stays unassigned.
set unit_of [dict create]
set cell_count 0
set pending {}
set macros {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "BLOCK"} {
    lappend macros $inst
    continue
  }
  if {$type ne "CORE"} {
    continue
  }
  incr cell_count
  if {[regexp {^(u_[a-z0-9_]+)\.} [$inst getName] -> unit]} {
    dict set unit_of [$inst getName] $unit
  } else {
    lappend pending $inst
  }
}
if {[dict size $unit_of] == 0} {
  error "layout image: no cell in $def_file carries a unit name"
}

set neighbours [dict create]
foreach inst $pending {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set terms [$net getITerms]
    if {[llength $terms] > 20} {
      continue
    }
    foreach other $terms {
      if {[$other getInst] ne $inst} {
        lappend names [[$other getInst] getName]
      }
    }
  }
  dict set neighbours [$inst getName] $names
}

while {1} {
  set found {}
  dict for {name names} $neighbours {
    set votes {}
    foreach other $names {
      if {[dict exists $unit_of $other]} {
        dict incr votes [dict get $unit_of $other]
      }
    }
    if {[dict size $votes] > 0} {
      lappend found $name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  if {[llength $found] == 0} {
    break
  }
  foreach {name unit} $found {
    dict set unit_of $name $unit
    dict unset neighbours $name
  }
}

# COLOURS
# Highlight groups 0 to 7 are green, yellow, cyan, magenta, red, dark green,
# dark magenta and blue. The largest units take the brightest.
set unit_size [dict create]
dict for {name unit} $unit_of {
  dict incr unit_size $unit
}
set palette {0 green 1 yellow 2 cyan 3 magenta 4 red 7 blue 6 dark_magenta 5 dark_green}
set legend {}
foreach {unit size} [lsort -stride 2 -index 1 -integer -decreasing $unit_size] {
  if {[llength $palette] == 0} {
    puts "unit $unit: $size cells, not coloured"
    continue
  }
  set palette [lassign $palette group colour]
  dict set group_of $unit $group
  lappend legend $unit $colour
  puts [format "unit %-18s %-12s %6d cells" $unit $colour $size]
}
puts [format "unit %-18s %-12s %6d cells" (none) light_gray \
        [expr {$cell_count - [dict size $unit_of]}]]

dict for {name unit} $unit_of {
  if {[dict exists $group_of $unit]} {
    gui::highlight_inst $name [dict get $group_of $unit]
  }
}

# VIEW
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# MACRO LABELS
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  regsub {(\.u_sram)?\.u_macro$} $name {} name
  if {[regexp {gen_bank\[([0-9]+)\]} $name -> bank]} {
    set label "bank $bank"
  } else {
    set label [lindex [split $name .] end]
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  add_label -position [list $x $y] -anchor center -color black -size 22 $label
  puts "macro $label: $name [[$inst getMaster] getName]"
}

# LEGEND
# The legend stands in a margin east of the die.
set die [$block getDieArea]
set x [expr {[$die xMax] / double($dbu) + 40.0}]
set y [expr {[$die yMax] / double($dbu) - 40.0}]
foreach {unit colour} $legend {
  add_label -position [list $x $y] -anchor "left center" -color $colour -size 22 $unit
  set y [expr {$y - 50.0}]
}
add_label -position [list $x $y] -anchor "left center" -color light_gray -size 22 "clock tree"

set legend_width 560.0
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
            [expr {[$die xMax] / double($dbu) + $legend_width}] [expr {[$die yMax] / double($dbu)}]]
file delete $image_file
save_image -area $area -width $image_width $image_file
if {![file exists $image_file]} {
  error "layout image: $image_file was not written"
}
