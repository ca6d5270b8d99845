# The first register that captures a data output of the reorder SRAM is moved
# 800 um west, into the band.
set block [ord::get_db_block]
set moved {}
foreach pin [[$block findInst {u_reorder.u_reorder_sram.u_macro}] getITerms] {
  if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$pin getNet] getITerms] {
    set inst [$iterm getInst]
    if {$moved eq {} && [$iterm isInputSignal] && [$inst findITerm CLK] ne "NULL"} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x - 800 * [$block getDbUnitsPerMicron]}] $y
      set moved [$inst getName]
    }
  }
}
if {$moved eq {}} {
  error "no capture register of the reorder SRAM found"
}
puts "moved $moved"
