# The repeater that drives mc_valid loses its input, so the port's net can no
# longer be traced back to its register.
set block [ord::get_db_block]
set driver {}
foreach iterm [[[$block findBTerm mc_valid] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq {} || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
  error "mc_valid is not driven by a buffer"
}
[$driver findITerm A] disconnect
puts "input A of [$driver getName] opened"
