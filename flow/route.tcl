source flow/setup.tcl
set build $::env(BUILD_DIR)
read_design $build/grt.odb

set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# detailed route
set route_args [list -output_drc $build/route_drc.rpt -output_maze $build/route_maze.log \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# antennas
# A diode changes the placement under routed nets, so every round of repair is routed again.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $build/route_antennas.rpt

write_db $build/route.odb
