# deliberate test fault: a third of the placed cells swapped to their SLVT versions
read_db build/jorhat_fre/place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
    continue
  }
  incr index
  if {$index % 3} {
    continue
  }
  set master [$db findMaster ${stem}SL]
  if {$master ne "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    $inst swapMaster $master
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"
file mkdir build/faults
write_db build/faults/slvt_swap.odb
