# Sorts every instance of a final database into the groups of the power record and into units, for
# scripts/power_breakdown.py. Writes NAME MASTER GROUP UNIT on a line each, to $OUT.
#   DB=build/jorhat_fre/final.odb OUT=build/power/groups.txt openroad -exit -no_init scripts/power_groups.tcl
# Groups: macro; clock (buffers, inverters and clock gates of the clock trees, from the clock ports
# down to the register and macro clock pins); register (flops); hold (repair_timing -hold's hold<N>
# buffers); logic (every other cell with a function: logic, repair buffers, ties); physical (taps,
# fill, decap). A unit is the first level of the instance's name; a cell without one (the flow's own
# buffers and the clock tree) takes the unit of the first named cell that it drives through buffers,
# and the clock tree is its own unit.
foreach name {DB OUT} {
  if {![info exists ::env($name)]} {
    puts "power groups: FAIL: $name not set"
    exit 1
  }
}
read_db $::env(DB)
set block [ord::get_db_block]

proc out_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# the clock trees
set clock_cells [dict create]
proc walk {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([regexp {^(BUF|INV|HB)} $master] && $pin eq "A") || ([string match ICG* $master] && $pin eq "CLK")} {
      if {[dict exists $::clock_cells [$inst getName]]} {
        continue
      }
      dict set ::clock_cells [$inst getName] 1
      set below [out_net $inst]
      if {$below ne "NULL"} {
        walk $below
      }
    }
  }
}
foreach port {pix_clk reg_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    puts "power groups: FAIL: no port $port"
    exit 1
  }
  walk [$bterm getNet]
}

proc unit_of_name {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^([^/.]+)[/.]} $name -> head]} {
    if {[regexp {^g_lane\[\d+\]$} $head] && [regexp {^(g_lane\[\d+\]\.[^/.]+)} $name -> lane]} {
      return $lane
    }
    if {[string match u_* $head]} {
      return $head
    }
  }
  return ""
}

# a flat-named cell: the unit of the first named cell that it drives, through flat-named cells
proc unit_by_loads {inst} {
  set seen [dict create]
  set queue [list $inst]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [out_net $current]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set unit [unit_of_name [$load getName]]
      if {$unit ne ""} {
        return $unit
      }
      if {![dict exists $seen [$load getName]]} {
        dict set seen [$load getName] 1
        lappend queue $load
      }
    }
    if {[llength [$net getBTerms]]} {
      return "(ports)"
    }
  }
  return "(top)"
}

set out [open $::env(OUT) w]
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    set group macro
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(DECAP|FILLER|TAPCELL)} $cell]} {
    set group physical
  } elseif {[dict exists $clock_cells $name]} {
    set group clock
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $cell]} {
    set group register
  } elseif {[regexp {^hold[0-9]+$} [lindex [split $name /] end]]} {
    set group hold
  } else {
    set group logic
  }
  if {$group eq "clock"} {
    set unit "(clock tree)"
  } else {
    set unit [unit_of_name $name]
    if {$unit eq ""} {
      set unit [expr {$group eq "register" ? "(top)" : [unit_by_loads $inst]}]
    }
  }
  puts $out "[string map {\\ {}} $name]\t$cell\t$group\t$unit"
  dict incr counts $group
}
close $out

# each clock gate: the flops and macro clock pins below it, through buffers and inverters
proc below {net} {
  set flops 0
  set macros 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
    } elseif {[regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr flops
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      set next [out_net $inst]
      if {$next ne "NULL"} {
        lassign [below $next] f m
        incr flops $f
        incr macros $m
      }
    }
  }
  return [list $flops $macros]
}
set gates [open "[file rootname $::env(OUT)]_gates.txt" w]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [out_net $inst]
  lassign [expr {$net eq "NULL" ? {0 0} : [below $net]}] flops macros
  puts $gates "[string map {\\ {}} [$inst getName]]\t[[$inst getMaster] getName]\t$flops\t$macros"
}
close $gates
puts "power groups: $counts, written to $::env(OUT)"
