# A buffer is put between the low tie of cluster 07 and the D pin of one of
# its flops.
set block [ord::get_db_block]
set tie_net {}
foreach iterm [[$block findInst spare_07_tie_low] getITerms] {
  if {[$iterm isOutputSignal]} {
    set tie_net [$iterm getNet]
  }
}
set flop [$block findInst spare_07_dfrbp_1_1]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] tie_buffer_added]
set net [odb::dbNet_create $block tie_buffer_added_net]
[$flop findITerm D] disconnect
[$flop findITerm D] connect $net
[$buffer findITerm X] connect $net
[$buffer findITerm A] connect $tie_net
lassign [$flop getLocation] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
