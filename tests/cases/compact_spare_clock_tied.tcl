# The clock pin of one spare flop is put on its cluster's low tie.
set block [ord::get_db_block]
set clock [[$block findInst spare_05_dfrbp_1_0] findITerm CLK]
$clock disconnect
foreach iterm [[$block findInst spare_05_tie_low] getITerms] {
  if {[$iterm isOutputSignal]} {
    $clock connect [$iterm getNet]
  }
}
