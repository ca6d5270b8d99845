# Every register and clock gate of the hd stage is moved to one point 600 um
# north of the hd pins, in the column between the west and east banks (905 um
# from the west die edge).
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
source $root/flow/compact/port_stages.tcl
set stages [port_stages $block]
if {![dict exists $stages hd]} {
  error "the netlist gives no hd stage"
}
foreach inst [dict values [dict get $stages hd]] {
  $inst setLocation [expr {[$die xMin] + 905 * $dbu}] [expr {[$die yMin] + 600 * $dbu}]
}
puts "moved [dict size [dict get $stages hd]] members of the hd stage"
