source flow/setup.tcl
set build $::env(BUILD_DIR)
read_design $build/synth.v

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap_up {value origin step} {
  return [expr {$origin + int(ceil(double($value - $origin) / $step)) * $step}]
}

proc snap_near {value origin step} {
  return [expr {$origin + int(round(double($value - $origin) / $step)) * $step}]
}

# area from the netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set tap_distance 25

# core size
# Heights step by the least common multiple of the row height and the M4 pitch (2.16 um), so that a macro
# flush with either horizontal core edge keeps its M4 pins on tracks. Widths step by two sites, which keeps
# the middle of the core on the site grid.
set m4_pitch [[$tech findLayer M4] getPitch]
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set y_step [expr {$row_height * $m4_pitch / [gcd $row_height $m4_pitch]}]
set x_step [expr {2 * $site_width}]

set utilization [expr {$::env(FP_UTILIZATION) / 100.0}]
set aspect $::env(FP_ASPECT)
set logic_area [expr {$cell_area * $::env(FP_GROWTH)}]
set core_area [expr {($logic_area + $macro_area) / $utilization}]
set rows [expr {sqrt($core_area / $aspect) / ($row_height / double($dbu))}]
set taps [expr {$rows * (sqrt($core_area * $aspect) / $tap_distance + 2)}]
set core_area [expr {($logic_area + $macro_area + $taps * $tap_area) / $utilization}]

# The height is rounded up to its step and the width follows from the aspect, so that the core keeps
# 3:2 to within a site and the utilization stays at or below its target.
set core_height [snap_up [um [expr {sqrt($core_area / $aspect)}]] 0 $y_step]
set core_width [snap_near [expr {round($core_height * $aspect)}] 0 $x_step]
set margin [snap_up [um $::env(FP_CORE_MARGIN)] 0 [expr {$y_step * $x_step / [gcd $y_step $x_step]}]]
set x0 $margin
set y0 $margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set die_x1 [expr {$x1 + $margin}]
set die_y1 [expr {$y1 + $margin}]

puts [format "cells %.1f um2 (x%.3f = %.1f), macros %.1f um2, about %.0f taps, core %.0f um2 at %s%%" \
  $cell_area $::env(FP_GROWTH) $logic_area $macro_area $taps $core_area $::env(FP_UTILIZATION)]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" \
  [expr {$core_width / double($dbu)}] [expr {$core_height / double($dbu)}] \
  [expr {$die_x1 / double($dbu)}] [expr {$die_y1 / double($dbu)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$die_x1 / double($dbu)}] [expr {$die_y1 / double($dbu)}]] \
  -core_area [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# macros by master and path
proc macros_matching {master pattern} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc lane_of {inst} {
  set key [regsub -all {half[01]} [$inst getName] half]
  return [lsearch -exact $::lane_keys $key]
}

set histograms [macros_matching fakeregfile_128x64 *hist*]
set tables [concat [macros_matching fakeram_256x64 *half0*] [macros_matching fakeram_256x64 *half1*]]
set banks {}
foreach bank {0 1 2} {
  lappend banks [lindex [macros_matching fakeram_256x64 *bank$bank*] 0]
}
set lanes [llength $histograms]
set lane_keys [lsort -unique [lmap inst $tables {regsub -all {half[01]} [$inst getName] half}]]
if {$lanes < 1 || $lanes > 2 || [llength $tables] != 2 * $lanes || [llength $lane_keys] != $lanes
    || "" in $banks || [llength $macros] != 3 * $lanes + 3} {
  error "macros not recognised: [lmap inst $macros {$inst getName}]"
}

set regfile [$db findMaster fakeregfile_128x64]
set ram [$db findMaster fakeram_256x64]
set regfile_width [$regfile getWidth]
set regfile_height [$regfile getHeight]
set ram_width [$ram getWidth]
set ram_height [$ram getHeight]
set channel [snap_up [um $::env(FP_CHANNEL)] 0 [expr {2 * $x_step}]]
set halo [um $::env(FP_HALO)]
set middle [snap_near [expr {($x0 + $x1) / 2}] $x0 $x_step]

# Each macro's pins lie on its west edge in R0, so MY turns them east. Lane 0 sits on the south edge and
# lane 1 on the north edge. The two halves of a table face each other across one channel, and so do the
# two southern line-buffer banks, with pix_clk entering between them.
proc place_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [snap_up $x $::x0 $::site_width] $y
  $inst setPlacementStatus FIRM
}

proc lane_y {lane height} {
  return [expr {$lane == 0 ? $::y0 : $::y1 - $height}]
}

foreach inst $histograms {
  place_macro $inst $x0 [lane_y [lsearch $histograms $inst] $regfile_height] MY
}
foreach inst $tables {
  set lane [lane_of $inst]
  set x [expr {$x0 + $regfile_width + $channel}]
  if {[string match *half0* [$inst getName]]} {
    place_macro $inst $x [lane_y $lane $ram_height] MY
  } else {
    place_macro $inst [expr {$x + $ram_width + $channel}] [lane_y $lane $ram_height] R0
  }
}
lassign $banks bank0 bank1 bank2
place_macro $bank0 [expr {$middle - $channel / 2 - $ram_width}] $y0 MY
place_macro $bank1 [expr {$middle - $channel / 2 - $ram_width}] [expr {$y1 - $ram_height}] MY
place_macro $bank2 [expr {$middle + $channel / 2}] $y0 R0

set table_east [tcl::mathfunc::max {*}[lmap inst $tables {[$inst getBBox] xMax}]]
if {$table_east + 2 * $halo > [[$bank0 getBBox] xMin] || [[$bank2 getBBox] xMax] + $halo > $x1} {
  error "core too narrow for the macro columns"
}

# rows, taps and channel mouths
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $::env(FP_HALO) -halo_width_y $::env(FP_HALO)

# The soft blockage keeps global placement out of the first half of each pin channel, where the macro's
# 139 to 210 pins escape. Repair and tree buffers may still be legalized there.
set mouth [expr {$channel / 2}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set left [$box xMax]
    set right [expr {[$box xMax] + $mouth}]
  } else {
    set left [expr {[$box xMin] - $mouth}]
    set right [$box xMin]
  }
  create_blockage -soft -region [list [expr {$left / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {$right / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# pins by edge, each bus in bit order
proc ports {args} {
  set found {}
  foreach pattern $args {
    set names [lmap bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} { $bterm getName } else { continue }
    }]
    lappend found {*}[lsort -dictionary $names]
  }
  return $found
}

proc track_near {layer coordinate vertical} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set at [lsearch -integer -bisect $tracks $coordinate]
  return [lindex $tracks [expr {max($at, 0)}]]
}

# Pins on west and east run on M4 and pins on north and south on M5, spread evenly between two
# coordinates along the edge.
proc place_edge_pins {names side from to} {
  set count [llength $names]
  set step [expr {double($to - $from) / $count}]
  set vertical [expr {$side in {north south}}]
  set layer [expr {$vertical ? "M5" : "M4"}]
  set depth 0.192
  set width [expr {[[$::tech findLayer $layer] getWidth] / double($::dbu)}]
  set index 0
  foreach name $names {
    set along [track_near $layer [expr {round($from + ($index + 0.5) * $step)}] $vertical]
    switch $side {
      west { set location [list 0 $along]; set size [list $depth $width] }
      east { set location [list $::die_x1 $along]; set size [list $depth $width] }
      south { set location [list $along 0]; set size [list $width $depth] }
      north { set location [list $along $::die_y1]; set size [list $width $depth] }
    }
    place_pin -pin_name $name -layer $layer -force_to_die_boundary \
      -location [lmap value $location {expr {$value / double($::dbu)}}] -pin_size $size
    incr index
  }
}

set hdr_low [expr {$y0 + $regfile_height + $halo}]
set hdr_high [expr {$y1 - $regfile_height - $halo}]
place_edge_pins [ports s_hdr_tvalid s_hdr_tuser s_hdr_tlast s_hdr_tdata*] west $hdr_low $hdr_high

place_edge_pins [ports m_bl_tvalid m_bl_tuser m_bl_tlast m_bl_tdata* m_el_tvalid m_el_tuser m_el_tlast m_el_tdata*] \
  east [expr {$y0 + $halo}] [expr {$y1 - $halo}]

place_edge_pins [ports reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*] \
  north [expr {$middle + $channel / 2}] [expr {$x1 - $halo}]

set clock_pitch [um 1]
place_edge_pins [ports pix_clk pix_rst_n] south [expr {$middle - $clock_pitch}] [expr {$middle + $clock_pitch}]

place_edge_pins [ports scan_en scan_in* scan_out*] south [expr {[[$bank2 getBBox] xMax] + $channel}] [expr {$x1 - $halo}]

set unplaced [lmap bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND} || ([llength $pins] && [[lindex $pins 0] getPlacementStatus] ne "NONE")} { continue }
  $bterm getName
}]
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}

# summary
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set box [$inst getBBox]
  puts [format "%-40s %-20s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
set tap_count 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    incr tap_count
  }
}
puts [format "taps %d, planned utilization %.1f%%" $tap_count \
  [expr {100 * ($logic_area + $macro_area + $tap_count * $tap_area) * $dbu * $dbu / (double($core_width) * $core_height)}]]

write_db $build/floorplan.odb
