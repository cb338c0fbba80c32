set build $::env(BUILD_DIR)
set views $build/views
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# timing model of one corner
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  set pvt [string toupper $corner]
  foreach view [list jorhat_fre.v jorhat_fre_$corner.spef] {
    if {![file isfile $views/$view]} {
      error "no view $views/$view: run this script without CORNER first"
    }
  }

  # one corner's cells, and the logic netlist, so that the power ports stay out of the model
  set lib_dir $platform/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${pvt}_nldm_${date}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeram_256x64.lib
  read_liberty $lib_dir/fakeregfile_128x64.lib
  foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a
      asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_DFFHQNV2X asap7sc7p5t_DFFHQNH2V2X asap7sc7p5t_DFFHQNV4X
      fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$lef.lef
  }
  read_verilog $views/jorhat_fre.v
  link_design jorhat_fre
  read_spef $views/jorhat_fre_$corner.spef

  # The model is written from a copy of the constraints without the driving cell, which would
  # otherwise be counted into every arc. set_drive 0 does not remove the cell, because the SS
  # models written with set_driving_cell alone and with set_drive 0 after it were identical.
  set source [open constraints/func.sdc]
  set lines [split [read $source] \n]
  close $source
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
  if {[llength $lines] - [llength $kept] != 1} {
    error "constraints/func.sdc has [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines, one expected"
  }
  set model_sdc $build/views_model_$corner.sdc
  set copy [open $model_sdc w]
  puts -nonewline $copy [join $kept \n]
  close $copy

  set ::clock_tree_built 1
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]
  write_timing_model -library_name jorhat_fre_$corner $views/jorhat_fre_$corner.lib

  # The model has one clock-to-output table per arc, made from the late arrival without the
  # derates, so its early figure is too late for hold at the chip. The early model moves each
  # table to the flat early arrival at the port load. write_timing_model has put the derates and
  # loads back by now. The arrival is the earliest over all clocks, so an output with arcs from
  # two clocks would get the earlier figure on both.
  set arrivals $build/views_early_$corner.txt
  set table [open $arrivals w]
  sta::find_timing
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    set rise [get_property $pin arrival_min_rise]
    set fall [get_property $pin arrival_min_fall]
    if {![regexp {^-?\d+(\.\d+)?$} $rise] || ![regexp {^-?\d+(\.\d+)?$} $fall]} {
      error "output $name has no early arrival"
    }
    set load [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port min] + [sta::port_ext_wire_cap $port min]}]]
    puts $table "$name $rise $fall $load"
  }
  close $table
  exec python3 flow/early_model.py --library jorhat_fre_${corner}_early $views/jorhat_fre_$corner.lib \
    $arrivals $views/jorhat_fre_${corner}_early.lib >@stdout 2>@stderr
} else {
  # layout, abstract, netlists, parasitics, constraints and scan order. the folder is written
  # anew, and the models after it.
  file delete -force $views
  file mkdir $views
  if {![file isfile $build/final.gds]} {
    error "no layout at $build/final.gds"
  }
  file copy $build/final.gds $views/jorhat_fre.gds

  # Parasitics are copied from the sign-off command's extraction, one file a corner. The kit has
  # one RC rule file (rcx_patterns.rules), so the three files come from one extraction corner and
  # only the cell libraries differ between corners.
  if {[info exists ::env(SIGNOFF_DIR)]} {
    set parasitics $::env(SIGNOFF_DIR)/parasitics
  } else {
    set parasitics [file dirname $build]/signoff/jorhat_fre/parasitics
  }
  foreach corner {ss tt ff} {
    set spef $parasitics/[string toupper $corner].spef
    if {![file isfile $spef]} {
      error "no sign-off parasitics at $spef: the views need a sign-off run on this build"
    }
    if {[file mtime $spef] < [file mtime $build/final.odb]} {
      error "$spef is older than $build/final.odb: the sign-off run is of an earlier layout"
    }
    file copy $spef $views/jorhat_fre_$corner.spef
  }

  read_db $build/final.odb
  write_abstract_lef -bloat_occupied_layers $views/jorhat_fre.lef

  # netlists: the logic netlist leaves out the cells without a signal pin (fill, decap, tap),
  # which have no timing view. the power netlist keeps every cell.
  set physical {}
  foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $views/jorhat_fre.v
  write_verilog -include_pwr_gnd $views/jorhat_fre_pg.v

  # scan order, traced on the logic netlist
  exec python3 flow/scan_order.py $views/jorhat_fre.v $views/jorhat_fre_scan.txt >@stdout 2>@stderr

  # constraints of each mode, each in a session of its own
  foreach mode {func shift} {
    set ::env(MODE) $mode
    exec openroad -exit -no_init -threads $::env(THREADS) flow/views_sdc.tcl >@stdout 2>@stderr
  }
}
