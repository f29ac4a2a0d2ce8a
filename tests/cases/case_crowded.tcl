# Five thousand more buffers placed in the logic band, far over the placed utilization limit
# expect: utilization
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
for {set index 0} {$index < 5000} {incr index} {
  set inst [odb::dbInst_create $block $master extra_$index]
  $inst setLocation [expr {(10 + ($index % 100)) * $dbu}] [expr {(100 + ($index / 100)) * $dbu}]
  $inst setPlacementStatus PLACED
}
