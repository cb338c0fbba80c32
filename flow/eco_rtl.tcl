package require json

source flow/setup.tcl
set build $::env(BUILD_DIR)
read_design $::env(ECO_BASE)
set block [ord::get_db_block]
set db [ord::get_db]
set patch [::json::json2dict [read [open $::env(ECO_PATCH)]]]

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# start state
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

# fill makes way for the new cells and is placed again in the final stage
remove_fillers
set_global_routing_layer_adjustment M2-M7 $::env(GRT_ADJUSTMENT)
global_route -start_incremental -allow_congestion

# new cones
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

proc leaf_net {connection} {
  if {[dict exists $connection net]} {
    return [dict get $::nets [dict get $connection net]]
  }
  if {[dict exists $connection port]} {
    set bterm [$::block findBTerm [dict get $connection port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "eco: no net on port [dict get $connection port]"
    }
    return [$bterm getNet]
  }
  set iterm [[find_inst [dict get $connection inst]] findITerm [dict get $connection pin]]
  if {$iterm eq "NULL"} {
    error "eco: no pin [dict get $connection inst]/[dict get $connection pin]"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "eco_leaf_[incr ::leaf_serial]"]
    $iterm connect $net
  }
  return $net
}

set nets {}
set leaf_serial 0
set new_cells {}
foreach cell [dict get $patch cells] {
  foreach {pin connection} [dict get $cell pins] {
    if {[dict exists $connection net]} {
      set key [dict get $connection net]
      if {![dict exists $nets $key]} {
        dict set nets $key [odb::dbNet_create $block "eco_$key"]
      }
    }
  }
}
foreach cell [dict get $patch cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "eco: no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [dict get $cell name]]
  if {$inst eq "NULL"} {
    error "eco: instance [dict get $cell name] exists already"
  }
  lappend new_cells $inst
  foreach {pin connection} [dict get $cell pins] {
    [$inst findITerm $pin] connect [leaf_net $connection]
  }
}

# changed endpoints onto their new cones
set old_nets {}
foreach endpoint [dict get $patch endpoints] {
  set iterm [[find_inst [dict get $endpoint inst]] findITerm [dict get $endpoint pin]]
  if {[dict get $endpoint bit] ne "null"} {
    error "eco: endpoint [dict get $endpoint inst]/[dict get $endpoint pin] is a bus bit"
  }
  set old [$iterm getNet]
  $iterm disconnect
  if {$old ne "NULL"} {
    lappend old_nets $old
  }
  $iterm connect [leaf_net [dict get $endpoint source]]
}

# dead logic: a net that drives nothing goes with its driver, back to the first shared net
proc is_logic {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && ![$master isSequential]
        && ![string match "*ICG*" [$master getName]] && ![string match "TAPCELL*" [$master getName]]}
}
set removed {}
set work $old_nets
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  if {[llength $loads] || [llength [$net getBTerms]]} {
    continue
  }
  set drivers [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inst [$driver getInst]
    if {![is_logic $inst]} {
      continue
    }
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set input [$term getNet]
        $term disconnect
        if {$input ni $work} {
          lappend work $input
        }
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
}
foreach inst $new_cells {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set loads [lmap t [[$term getNet] getITerms] {expr {[$t isInputSignal] ? $t : [continue]}}]
      if {![llength $loads]} {
        error "eco: new cell [$inst getName] drives nothing"
      }
    }
  }
}
global_connect
puts "eco: [llength $new_cells] cells added, [llength $removed] removed, [llength [dict get $patch endpoints]] endpoints moved"
set report [open $build/eco_cells.txt w]
foreach name [lsort $removed] {
  puts $report "removed $name"
}
foreach inst $new_cells {
  puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
close $report

# start places at the centre of the connected cells, the new cells' own neighbours by relaxation
proc centre {inst fixed_only} {
  set xs {}
  set ys {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      if {$fixed_only && [dict exists $::fresh [$neighbour getName]]} {
        continue
      }
      if {![dict exists $::location [$neighbour getName]]} {
        continue
      }
      lassign [dict get $::location [$neighbour getName]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
set fresh {}
foreach inst $new_cells {
  dict set fresh [$inst getName] 1
}
set location {}
foreach inst [$block getInsts] {
  if {![dict exists $fresh [$inst getName]] && [$inst isPlaced]} {
    dict set location [$inst getName] [$inst getLocation]
  }
}
foreach round {1 2 3 4 5 6 7 8} {
  foreach inst $new_cells {
    set point [centre $inst [expr {$round == 1}]]
    if {[llength $point]} {
      dict set location [$inst getName] $point
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $location [$inst getName]]} {
    error "eco: no neighbour places [$inst getName]"
  }
  $inst setLocation {*}[lmap value [dict get $location [$inst getName]] {expr {int($value)}}]
  $inst setPlacementStatus PLACED
}

# repair of the new logic alone, on placement estimates. start cells and the nets between them
# are held, so that no start cell changes size or place.
estimate_parasitics -placement
set endpoints {}
foreach endpoint [dict get $patch endpoints] {
  lappend endpoints {*}[get_pins [dict get $endpoint inst]/[dict get $endpoint pin]]
}
report_checks -through $endpoints -path_delay max -corner ss -group_path_count 10 -format end -digits 1
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $fresh [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set free 0
  foreach term [$net getITerms] {
    if {[dict exists $fresh [[$term getInst] getName]]} {
      set free 1
      break
    }
  }
  if {!$free} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
foreach object $held {
  $object setDoNotTouch 0
}
report_checks -through $endpoints -path_delay max -corner ss -group_path_count 10 -format end -digits 1
report_checks -through $endpoints -path_delay max -corner ss -digits 1
report_checks -through $endpoints -path_delay min -corner ff -group_path_count 5 -format end -digits 1

# Only new cells may move: every start cell is locked while the placer legalizes them.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
set added [lmap inst [$block getInsts] {expr {[dict exists $placed [$inst getName]] ? [continue] : [$inst getName]}}]
puts "eco: [llength $added] cells added with repair, [llength $removed] removed"

# wires of every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    lassign [dict get $placed $name] master point
    if {$master eq [[$inst getMaster] getName] && $point eq [$inst getLocation]} {
      continue
    }
  }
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
set cleared 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: [dict size $touched] nets touched, $cleared wires removed"
set report [open $build/eco_nets.txt w]
puts $report [join [lsort [dict keys $touched]] \n]
close $report

# routing of the touched nets
global_route -end_incremental -allow_congestion -congestion_report_file $build/eco_rtl_congestion.rpt
set route_args [list -output_drc $build/eco_rtl_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $build/eco_rtl_antennas.rpt

write_db $build/patched.odb
