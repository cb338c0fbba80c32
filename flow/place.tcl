source flow/setup.tcl
set build $::env(BUILD_DIR)
read_design $build/pdn.odb
source flow/scan.tcl
read_sdc constraints/func.sdc

# The flow leaves scan_en free, so that repair_design buffers its net and hold repair sees shift paths.
# Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
if {[llength [info procs scan_stitch]]} {
  scan_stitch
}

# repair
foreach {pattern port} {TIEHI* H TIELO* L} {
  foreach name [lsort -unique [lmap cell [get_lib_cells $pattern] {get_name $cell}]] {
    if {[llength [get_cells -quiet -filter "ref_name == $name" *]]} {
      set cell [lindex [get_lib_cells */$name] 0]
      repair_tie_fanout -separation 2 [get_name [$cell liberty_library]]/$name/$port
    }
  }
}
# every port gets its own buffer next to its pin
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
repair_timing -setup -repair_tns 100

# legalize
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 1
report_checks -path_delay max -corner ss -path_group pix_clk -group_path_count 3 \
  -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "cells %d, cell area %.0f um2, taps %.0f um2, macros %.0f um2, core %.0f um2" \
  $cell_count $cell_area $tap_area $macro_area $core_area]
puts [format "utilization %.1f%%" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
report_design_area

write_db $build/place.odb

# picture
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set ::env(QT_QPA_PLATFORM) offscreen
exec openroad -no_init -gui -exit /dev/stdin >@stdout 2>@stderr << "
  read_db [file normalize $build/place.odb]
  gui::set_display_controls Nets/Power visible false
  gui::set_display_controls Nets/Ground visible false
  save_image -area {$area} -width 800 [file normalize $build/place.png]
"
