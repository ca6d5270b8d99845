# The 1,024 slot state registers are moved onto one point of the band, 800 um
# west of the slot region (core x = 989 um, y = 200 um).
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[string match u_staging.state_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    $inst setLocation [expr {[$core xMin] + 989 * $dbu}] [expr {[$core yMin] + 200 * $dbu}]
  }
}
