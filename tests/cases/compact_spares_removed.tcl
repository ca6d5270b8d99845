# Every spare cell and tie is removed, as in a layout whose place stage added
# none.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_} [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
