# Mock of the revision 1 database for the level's checks: the compact DEF
# with the connections of a mapping list, and placement-estimated parasitics.
# The wires of the changed nets are not rerouted.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(MECO_MACRO_LEFS) {
  read_lef $lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_def $::env(MECO_START_DEF)
set block [ord::get_db_block]

# CONNECTIONS
set in [open $::env(MECO_CHANGES)]
set count 0
while {[gets $in line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  # The database keeps bus brackets of names escaped
  lassign [string map {[ \\[ ] \\]} [split $line "\t"]] name pin before after
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $name/$pin"
  }
  $iterm disconnect
  if {$after ne "-"} {
    set net [$block findNet $after]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $after]
    }
    $iterm connect $net
  }
  incr count
}
close $in
puts "mock: $count pins connected again"
write_def $::env(MECO_DEF)

# PARASITICS
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(MECO_SPEF)
