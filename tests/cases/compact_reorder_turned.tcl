# The reorder SRAM is turned R180 in its place. Its pins still face north,
# but it is no longer the mirrored macro of the floorplan.
set inst [[ord::get_db_block] findInst {u_reorder.u_reorder_sram.u_macro}]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setOrient R180
$inst setLocation $x $y
$inst setPlacementStatus FIRM
