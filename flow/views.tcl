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
  set model $build/views_model_$corner.lib
  write_timing_model -library_name jorhat_fre_$corner $model

  # write_timing_model sets the derates and port loads aside and fills each clocked output arc from
  # the late arrival, so its late and early arcs and its input checks are all nominal. The flat
  # figures below are taken with the derates back in place, at every output load and input slew
  # that the models are bounded over. The uncertainty is set to 0, because the chip applies its own
  # to every path through the block.
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  set loads {1 5 20}
  set slews {0 50}
  set bounds $build/views_bounds_$corner.txt
  set table [open $bounds w]
  puts $table "loads $loads"
  puts $table "slews $slews"

  # The SPEF is read again after every change of load or slew. OpenSTA 3.1 keeps the reduced
  # parasitics of the earlier load, so a port load set after the first timing update gives stale
  # or unannotated delays (m_bl_tdata[0] at SS read 381.0 ps at 1 fF, its 5 fF figure, for 368.9).
  foreach clock_slew $slews {
    set_input_transition $clock_slew [all_inputs]

    # arrivals of every output bit. each is the extreme over all clocks, so an output with arcs
    # from two clocks would get the same figure on both.
    foreach load $loads {
      set_load $load [all_outputs]
      read_spef $views/jorhat_fre_$corner.spef
      sta::find_timing
      foreach port [all_outputs] {
        set name [get_full_name $port]
        set pin [sta::get_port_pin $port]
        set figures {}
        foreach property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall} {
          set value [get_property $pin $property]
          if {![regexp {^-?\d+(\.\d+)?$} $value]} {
            error "output $name has no $property"
          }
          lappend figures $value
        }
        set measured [sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]]
        if {abs($measured - $load) > 1e-4} {
          error "output $name has a load of $measured fF, $load set"
        }
        puts $table "output $name $clock_slew $load [join $figures]"
      }
    }

    # Setup and hold requirement of every data input bit at each edge, relative to its clock port:
    # data delay from the port less the capture clock arrival, plus the library check, the largest
    # over every endpoint. Setup takes the late data and early clock, hold the reverse.
    set limit 100000
    foreach data_slew $slews {
      set_input_transition $data_slew [all_inputs -no_clocks]
      read_spef $views/jorhat_fre_$corner.spef
      sta::find_timing
      foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        foreach check {setup hold} side {max min} {
          set found [dict create]
          foreach edge {rise fall} {
            set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count $limit -endpoint_path_count 4]
            if {[llength $ends] >= $limit} {
              error "$name has $limit or more $check paths, more than the search returns"
            }
            foreach end $ends {
              if {[$end target_clk] eq "NULL" || [[$end pin] is_top_level_port]
                  || !([$end is_check] || [$end is_path_delay])} {
                error "$name reaches [get_full_name [$end pin]], which is no register check and which the models do not cover"
              }
              set clock_edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
              set key "${check}_$clock_edge [get_name [$end target_clk]]"
              set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
              if {$side eq "max"} {
                set required [expr {($delay - [$end target_clk_delay] + [$end margin]) * 1e12}]
              } else {
                set required [expr {([$end target_clk_delay] - $delay + [$end margin]) * 1e12}]
              }
              if {![dict exists $found $key $edge] || $required > [dict get $found $key $edge]} {
                dict set found $key $edge $required
              }
            }
          }
          dict for {key edges} $found {
            set figures [lmap edge {rise fall} {
              expr {[dict exists $edges $edge] ? [format %.6f [dict get $edges $edge]] : "-"}
            }]
            puts $table "check $name $key $data_slew $clock_slew [join $figures]"
          }
        }
      }
    }
  }
  close $table

  exec python3 flow/model_bounds.py $model $bounds --late jorhat_fre_$corner $views/jorhat_fre_$corner.lib \
    --early jorhat_fre_${corner}_early $views/jorhat_fre_${corner}_early.lib >@stdout 2>@stderr
} else {
  # layout, abstract, netlists, parasitics, constraints and scan order. the folder is written
  # anew, and the models after it.
  file delete -force $views
  file mkdir $views
  if {![file isfile $build/final.gds]} {
    error "no layout at $build/final.gds"
  }
  file copy $build/final.gds $views/jorhat_fre.gds

  # the record of the register clones that the cloning stage of this build made, with their
  # slack before and after. an ECO keeps the base's clones, so its record is the base's
  set clones $build/clone.csv
  if {![file exists $clones] && [info exists ::env(ECO_BASE_BUILD)]} {
    set clones $::env(ECO_BASE_BUILD)/clone.csv
  }
  if {![file isfile $clones]} {
    error "no clone record at $clones"
  }
  file copy $clones $views/jorhat_fre_clones.csv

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

  # scan order, traced on the logic netlist and held to the order that the stitching wrote. an ECO
  # keeps the base's chains, so its order file is the base's
  set order $build/scan_order.txt
  if {![file exists $order] && [info exists ::env(ECO_BASE_BUILD)]} {
    set order $::env(ECO_BASE_BUILD)/scan_order.txt
  }
  exec python3 flow/scan_order.py --expect $order $views/jorhat_fre.v $views/jorhat_fre_scan.txt >@stdout 2>@stderr

  # constraints of each mode, each in a session of its own
  foreach mode {func shift} {
    set ::env(MODE) $mode
    exec openroad -exit -no_init -threads $::env(THREADS) flow/views_sdc.tcl >@stdout 2>@stderr
  }
}
