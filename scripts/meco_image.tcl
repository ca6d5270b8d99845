source [file dirname [info script]]/../flow/settings.tcl

set pdk $::env(PDK)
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
  error "meco image: the GUI is off, run openroad with -gui"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHANGE LIST
# Spares that the patch uses are drawn red, the other spares of their
# clusters green, and every net whose pins changed yellow with its wires.
set spares {}
set nets {}
set in [open $::env(MECO_CHANGES)]
while {[gets $in line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  lassign [split $line \t] instance pin before after
  if {[string match spare_* $instance]} {
    lappend spares $instance
  }
  foreach net [list $before $after] {
    if {$net ne "-" && ![regexp {^spare_[0-9]+_(low|high)$} $net]} {
      lappend nets $net
    }
  }
}
close $in
set spares [lsort -unique $spares]
set nets [lsort -unique $nets]
if {[llength $spares] == 0 || [llength $nets] == 0} {
  error "meco image: no spare or net in $::env(MECO_CHANGES)"
}

foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster] && [lsearch -exact $spares [$inst getName]] < 0} {
    foreach used $spares {
      if {[string match ${cluster}_* $used]} {
        gui::highlight_inst [$inst getName] 0
        break
      }
    }
  }
}
foreach name $spares {
  gui::highlight_inst $name 4
}
foreach name $nets {
  if {[$block findNet $name] eq "NULL"} {
    error "meco image: net $name is not in the layout"
  }
  gui::highlight_net $name 1
}

# VIEW
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# One picture of each area that the patch touches, framed around its spares
# and the pins of its nets.
foreach {image area} $::env(MECO_IMAGE_AREAS) {
  set file [file normalize $image]
  file delete $file
  save_image -area $area -width 900 $file
  if {![file exists $file]} {
    error "meco image: $file was not written"
  }
  puts "meco image: $file of $area"
}
