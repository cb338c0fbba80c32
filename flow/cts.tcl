source flow/setup.tcl
set build $::env(BUILD_DIR)
read_design $build/clone.odb
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]

# The tree builder would put the macros on a macro tree of their own, clocked well before the registers.
# Their clock pins are taken off here and hung on the register tree once it is built.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_cells {}
foreach master [lsort -unique $macro_masters] {
  lappend macro_cells {*}[get_cells -hierarchical -filter "ref_name == $master"]
}
set macro_pins [get_pins -of_objects $macro_cells -filter "is_clock==1"]
# A macro clock pin behind its own clock gate (the RTL's macro wrappers gate each macro clock with
# the macro's enable) is hung by the gate: the gate's clock input is taken off instead of the pin.
set macro_clocks {}
set macro_gates {}
foreach pin $macro_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]] && [llength [$net getITerms]] == 2} {
    set gate_clock [$driver findITerm CLK]
    lappend macro_clocks $gate_clock [$gate_clock getNet]
    dict set macro_gates [$driver getName] $iterm
    $gate_clock disconnect
    continue
  }
  lappend macro_clocks $iterm $net
  $iterm disconnect
}

# tree
set buffers [lmap size {4 8 12f 16f} {string cat BUFx $size _ASAP7_75t_SL}]
# Leaf clusters are kept smaller than the builder's best fit (20 sinks, 50 um), which left three
# register clock pins at 60.4 ps of slew at TT against a limit of 60 in run route-2.
clock_tree_synthesis -buf_list $buffers -root_buf BUFx16f_ASAP7_75t_SL -sink_clustering_enable \
  -sink_clustering_size 16 -sink_clustering_max_diameter 40
repair_clock_nets
detailed_placement

# macro clock pins
# Each macro pin gets its own buffer, of the same cell as the nearest leaf buffer and driven by the same
# net, so that the macro sees the latency of the registers around it; a gated macro pin gets its gate
# there instead. Only leaves that clock flops
# count: the buffers that feed a clock gate's clock pin sit a gate and a subtree earlier, and bank 0
# of the line buffer hung on one came 74 ps before the latest register in run route-4.
proc is_tree_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc clocks_flops {inst} {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      set master [[[$load getInst] getMaster] getName]
      if {[string match {*DFF*} $master] || [string match SDF* $master]} {
        return 1
      }
    }
  }
  return 0
}

proc leaf_buffers {net} {
  set found {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {![is_tree_buffer $inst]} {
      continue
    }
    set below {}
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set below [leaf_buffers [$output getNet]]
      }
    }
    if {[llength $below]} {
      lappend found {*}$below
    } elseif {[clocks_flops $inst]} {
      lappend found $inst
    }
  }
  return $found
}

proc distance {box x y} {
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

set index 0
foreach {iterm net} $macro_clocks {
  set gate [$iterm getInst]
  set target $iterm
  if {[dict exists $macro_gates [$gate getName]]} {
    set target [dict get $macro_gates [$gate getName]]
  }
  set pin_box [$target getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set leaves [leaf_buffers $net]
  if {![llength $leaves]} {
    $iterm connect $net
    continue
  }
  set nearest [lindex [lsort -integer -index 0 [lmap leaf $leaves {list [distance [$leaf getBBox] $x $y] $leaf}]] 0 1]
  set input [lindex [lmap term [$nearest getITerms] {
    if {[$term isInputSignal]} { $term getNet } else { continue }
  }] 0]
  # a macro's clock gate takes the place of the buffer, at the drive of a large leaf buffer, next to
  # the macro pin that it clocks
  if {$target ne $iterm} {
    $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
    $iterm connect $input
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr index
    continue
  }
  set name macro_clkbuf_$index
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} {
      $term connect $input
    } elseif {[$term isOutputSignal]} {
      $term connect $output
    }
  }
  $iterm connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
detailed_placement
global_connect

# scan chains stitched again along the built tree (flow/scan.tcl), their order written for the hand-off
source flow/scan.tcl
scan_order_by_tree $build/scan_order.txt
detailed_placement
global_connect

# OpenSTA crashes when the constraints are read again in the session that edited the tree, so the
# tree is written here and repaired and timed in a fresh session
write_db $build/cts_tree.odb
exec openroad -exit -no_init -threads $::env(THREADS) flow/cts_repair.tcl >@stdout 2>@stderr
exec openroad -exit -no_init -threads $::env(THREADS) flow/cts_report.tcl >@stdout 2>@stderr
