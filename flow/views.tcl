# hand-off views of the final database: abstract, netlist, parasitics and constraints, or with
# CORNER set, the timing model of that corner alone
set build $::env(BUILD_DIR)
set views $build/views
file mkdir $views
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# A timing model is written with its own corner loaded alone, because with both loaded the fast
# model takes the slow corner's clock-to-output.
if {[info exists ::env(CORNER)]} {
  set pvt [string toupper $::env(CORNER)]
  set lib_dir $platform/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${pvt}_nldm_${date}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeram_256x64.lib
  read_liberty $lib_dir/fakeregfile_128x64.lib
  read_db $build/final.odb
} else {
  source flow/setup.tcl
  read_design $build/final.odb
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

if {[info exists ::env(CORNER)]} {
  # the driving cell of the constraints would be counted into every arc of the model
  set_drive 0 [all_inputs]
  write_timing_model -library_name jorhat_fre_$::env(CORNER) $views/jorhat_fre_$::env(CORNER).lib
} else {
  write_abstract_lef -bloat_occupied_layers $views/jorhat_fre.lef
  write_verilog $views/jorhat_fre.v
  write_spef $views/jorhat_fre.spef
  write_sdc -no_timestamp $views/jorhat_fre.sdc
}
