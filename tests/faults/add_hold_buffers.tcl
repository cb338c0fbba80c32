# deliberate test fault: the placed database with a hold buffer more than the layout check allows,
# each a BUFx2 named as repair_timing -hold names its buffers, on an existing net, placed on the
# scan enable's port buffer (the check counts them and does not legalize)
read_db build/jorhat_fre/place.odb

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set file [open flow/config.mk]
regexp -line {^\s*export\s+HOLD_BUFFERS_MAX\s*=\s*(\d+)} [read $file] -> limit
close $file
set net [[$block findBTerm scan_en] getNet]
set anchor [lindex [lmap iterm [$net getITerms] {$iterm getInst}] 0]
lassign [$anchor getLocation] x y
for {set index 0} {$index <= $limit} {incr index} {
  set inst [odb::dbInst_create $block $master "hold[expr {900000 + $index}]"]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "added [expr {$limit + 1}] hold buffers"
file mkdir build/faults
write_db build/faults/hold_buffers.odb
