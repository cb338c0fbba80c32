# extracted wires
# Extraction runs in a session of its own: it drops the router's patches from the database in memory,
# and the detailed router then finds hundreds of thousands of violations at them. Its parasitics are
# read for each corner, because two corners are loaded.
proc extract {db spef} {
  exec env DB=$db SPEF=$spef openroad -exit -no_init -threads $::env(THREADS) flow/extract.tcl >@stdout 2>@stderr
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

proc misses {label} {
  set figures [dict create \
    setup [worst_slack -max] setup_tns [total_negative_slack -max] \
    hold [worst_slack -min] hold_tns [total_negative_slack -min] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]]
  puts [format "eco %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f), slew %d, capacitance %d" \
    $label {*}[dict values $figures]]
  return $figures
}
