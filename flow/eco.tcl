source flow/setup.tcl
set build $::env(BUILD_DIR)
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build/route.odb"}]
set output $build/eco.odb
read_design $input
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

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

extract $input $build/eco_before.spef
set before [misses before]
report_checks -path_delay min -corner ff -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -corner ss -group_path_count 5 -endpoint_path_count 1 -format end -digits 1

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
if {[dict get $before setup] >= $setup_margin && [dict get $before hold] >= $hold_margin
    && [dict get $before slew] == 0 && [dict get $before capacitance] == 0} {
  puts "eco: nothing to repair, the routed database passes unchanged"
  file copy -force $input $output
  exit
}

# placement and connections before repair
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  lsort [lmap term [$net getITerms] {string cat [[$term getInst] getName] / [[$term getMTerm] getName]}]
}
set connections {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# repair
set_global_routing_layer_adjustment M2-M7 $::env(GRT_ADJUSTMENT)
global_route -start_incremental -allow_congestion
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold -hold_margin $hold_margin -setup_margin $setup_margin

# Only new and resized cells may move. Every other cell is locked while the placer legalizes,
# so that no routed pin moves under its wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# wires of every net whose pins changed or moved
set touched {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    lassign [dict get $placed $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  }
  incr changed_cells
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
set removed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $placed]}] cells added, $changed_cells new, resized or moved, [dict size $touched] nets touched, $removed wires removed"

# routing of the touched nets
global_route -end_incremental -allow_congestion -congestion_report_file $build/eco_congestion.rpt
set route_args [list -output_drc $build/eco_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $build/eco_antennas.rpt

write_db $output

# timing after
extract $output $build/eco_after.spef
misses after
report_checks -path_delay min -corner ff -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -corner ss -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_design_area
