source flow/setup.tcl
set build $::env(BUILD_DIR)
read_design $build/cts_tree.odb

# constraints with the tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# repair
# Setup keeps a margin for the wires that routing adds, and hold a margin for the detailed router's detours.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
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

write_db $build/cts.odb
