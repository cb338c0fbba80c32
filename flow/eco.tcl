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

source flow/eco_timing.tcl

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
# Each detailed route runs in a session of its own. The router can stop on a pin of an untouched
# cell that it finds without an access point (DRT-1231, rel-21), and a second route in the session
# that stopped left 59 spacing violations on clock nets beside the rails. The route session then
# removes the wires of every net on that cell and writes the database for a fresh session.
global_route -end_incremental -allow_congestion -congestion_report_file $build/eco_congestion.rpt
write_db $build/eco_repaired.odb

set route_input $build/eco_repaired.odb
for {set attempt 1} {1} {incr attempt} {
  set code [catch {exec env ECO_ROUTE_INPUT=$route_input ECO_ROUTE_RETRY=$build/eco_retry_$attempt.odb \
    ECO_OUTPUT=$output openroad -exit -no_init -threads $::env(THREADS) flow/eco_route.tcl >@stdout 2>@stderr} message]
  if {!$code} {
    break
  }
  if {$attempt >= 3 || ![file exists $build/eco_retry_$attempt.odb]} {
    error "eco route failed: $message"
  }
  set route_input $build/eco_retry_$attempt.odb
}
