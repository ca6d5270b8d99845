# The lower bank of the second west pair is turned R180 in its place, which
# leaves that pair without a mirrored bank.
set inst [[ord::get_db_block] findInst {u_staging.gen_bank\[2\].u_sram.u_macro}]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setOrient R180
$inst setLocation $x $y
$inst setPlacementStatus FIRM
