source flow/setup.tcl
set build $::env(BUILD_DIR)
read_design $build/cts.odb

set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# global route
set_global_routing_layer_adjustment M2-M7 $::env(GRT_ADJUSTMENT)
global_route -congestion_iterations 100 -congestion_report_file $build/grt_congestion.rpt -verbose

estimate_parasitics -global_routing
puts "after global route"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# repair on routed wires
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt_congestion_timing.rpt

# the hold buffers' legalization and the new routes can take a setup endpoint back under the margin
# (+9.6 ps against 10 in the first run of the 1.3 outline), so setup is repaired once more on them
estimate_parasitics -global_routing
if {1e12 * [sta::worst_slack_cmd max] < $::env(SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/grt_congestion_final.rpt
}

# antennas
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect

estimate_parasitics -global_routing
puts "after repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 1
report_checks -path_delay min -corner ff -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_guides $build/route.guide
write_db $build/grt.odb
