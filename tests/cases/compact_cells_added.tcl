# 3,400 unplaced buffers (154,000 um2) are added, which takes the placed
# utilization above its range.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_16]
for {set index 0} {$index < 3400} {incr index} {
  odb::dbInst_create $block $master added_buffer_$index
}
