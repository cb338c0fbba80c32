source flow/setup.tcl
source flow/eco_timing.tcl
set build $::env(BUILD_DIR)
set output $::env(ECO_OUTPUT)
read_design $::env(ECO_ROUTE_INPUT)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# detailed route
# On a pin without an access point the wires of every net on its cell are removed, and the database
# is written for a route in a fresh session (flow/eco.tcl).
proc route {block args} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$args} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {![llength $pins]} {
    error $message
  }
  foreach {line pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "no instance for pin $pin"
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco: wires of [$net getName] removed for $pin"
      }
    }
  }
  write_db $::env(ECO_ROUTE_RETRY)
  exit 3
}

set route_args [list -output_drc $build/eco_drc.rpt -drc_report_iter_step 5 -verbose 1]
route $block {*}$route_args

set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  route $block {*}$route_args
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
