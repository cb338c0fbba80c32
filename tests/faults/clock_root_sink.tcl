# deliberate test fault: one register clock pin is moved from its leaf buffer to the clock port, so it sees no tree
read_db build/jorhat_fre/final.odb

set block [ord::get_db_block]
set root [[$block findBTerm pix_clk] getNet]
set moved ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set term [$inst findITerm CLK]
    if {[$term getNet] ne "NULL" && [[$term getNet] getName] ne [$root getName]} {
      set moved $term
      break
    }
  }
}
if {$moved eq ""} {
  error "no register clock pin found"
}
$moved disconnect
$moved connect $root
puts "moved [[$moved getInst] getName]/CLK to [$root getName]"
file mkdir build/faults
write_db build/faults/clock_root_sink.odb
