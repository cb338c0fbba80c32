set views $::env(VIEWS)
set work $::env(WORK)
set part $::env(PART)
set platform $::env(FLOW_HOME)/platforms/asap7
set ports {s_hdr_tdata[0] pix_clk m_bl_tdata[0] pix_clk reg_addr[0] reg_clk reg_rdata[0] reg_clk}

# output loads (fF) and input slews (ps) of doc/integration.rst, at which the models are compared
set loads {1 5 20}
set slews {0 50}

# Every result goes to the session's log as a line starting with "read_views:". The verdict part
# reads them back from the logs, with the warnings around them.
proc note {args} {
  puts "read_views: [join $args]"
}

proc miss {args} {
  note miss {*}$args
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Port timing as the port sees it, from the worst path between the port and its own clock. An
# input's setup is how long before the capture edge its data must arrive, its hold how long after
# the launch edge it must stay, and an output's clock to output is its arrival after the launch edge.
proc port_timing {source corner port clock} {
  set direction [get_property [get_ports $port] direction]
  foreach side {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $side]
    } else {
      set ends [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $side]
    }
    if {[llength $ends] != 1} {
      miss "$port has [llength $ends] $side paths with $clock, one expected"
      continue
    }
    set end [lindex $ends 0]
    set arrival [$end data_arrival_time]
    set required [$end data_required_time]
    # paths launch at 0, and setup checks capture one period later
    set edge [[$end target_clk_edge] time]
    if {$side eq "max"} {
      set edge [expr {$edge + [[$end target_clk] period]}]
    }
    if {$direction eq "input"} {
      set delay [expr {$arrival - [[[$end path] start_path] arrival]}]
      if {$side eq "max"} {
        note port $source $corner $port setup [ps [expr {$edge - $required + $delay}]]
      } else {
        note port $source $corner $port hold [ps [expr {$required - $edge - $delay}]]
      }
    } else {
      note port $source $corner $port [expr {$side eq "max" ? "late" : "early"}] [ps $arrival]
    }
  }
}

# Arrival of every output bit, early and late, each edge, at one clock slew and load. The timing
# is updated first, because the arrival properties crash the timer when no search has run yet.
proc output_arrivals {source corner point} {
  sta::find_timing
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    set figures {}
    foreach property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall} {
      set value [get_property $pin $property]
      if {![regexp {^-?\d+(\.\d+)?$} $value]} {
        miss "output $name has no $property"
        set figures {}
        break
      }
      lappend figures $value
    }
    if {[llength $figures]} {
      note output $source $corner $point $name {*}$figures
    }
  }
}

# Setup and hold requirement of every data input bit at each edge, relative to its clock port,
# the largest over every endpoint: data delay from the port less the capture clock arrival, plus
# the library check, at one data and clock slew. An input with no path for a check is listed with
# "none".
proc input_checks {source corner point} {
  set limit 100000
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach check {setup hold} side {max min} {
      set found [dict create]
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count $limit -endpoint_path_count 4]
        if {[llength $ends] >= $limit} {
          miss "$name has $limit or more $check paths"
        }
        foreach end $ends {
          if {[$end target_clk] eq "NULL" || [[$end pin] is_top_level_port]
              || !([$end is_check] || [$end is_path_delay])} {
            miss "$name reaches [get_full_name [$end pin]], which is no register check"
            continue
          }
          set clock_edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
          set key "${check}_$clock_edge [get_name [$end target_clk]]"
          set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
          if {$side eq "max"} {
            set required [expr {$delay - [$end target_clk_delay] + [$end margin]}]
          } else {
            set required [expr {[$end target_clk_delay] - $delay + [$end margin]}]
          }
          if {![dict exists $found $key $edge] || $required > [dict get $found $key $edge]} {
            dict set found $key $edge $required
          }
        }
      }
      if {![dict size $found]} {
        note check $source $corner $point $name $check none
      }
      dict for {key edges} $found {
        set figures [lmap edge {rise fall} {
          expr {[dict exists $edges $edge] ? [format %.4f [expr {[dict get $edges $edge] * 1e12}]] : "-"}
        }]
        note check $source $corner $point $name $check $key {*}$figures
      }
    }
  }
}

# port bits of a model with their directions
proc lib_ports {library} {
  set ports {}
  foreach lib_pin [get_lib_pins $library/jorhat_fre/*] {
    set name [get_name $lib_pin]
    if {[$lib_pin is_bus]} {
      foreach bit [get_lib_pins $library/jorhat_fre/$name\[*\]] {
        lappend ports "[get_name $bit] [get_property $bit direction]"
      }
    } else {
      lappend ports "$name [get_property $lib_pin direction]"
    }
  }
  return [lsort $ports]
}

# input checks of a model file as pin, clock, check type, edge and value, in the file's order
proc lib_checks {path} {
  set checks {}
  set pin ""
  set related ""
  set kind ""
  set source [open $path]
  while {[gets $source line] >= 0} {
    regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin
    regexp {^\s*related_pin : "([^"]+)";$} $line -> related
    regexp {^\s*timing_type : (\w+);$} $line -> kind
    if {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
      set table {}
      while {[gets $source line] >= 0 && ![regexp {^\s*\}$} $line]} {
        lappend table [string trim $line]
      }
      lappend checks [list $pin $related $kind $edge $table]
    }
  }
  close $source
  return $checks
}

proc read_cells {corner} {
  set lib_dir $::platform/lib/NLDM
  set pvt [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${pvt}_nldm_${date}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeram_256x64.lib
  read_liberty $lib_dir/fakeregfile_128x64.lib
}

if {$part eq "abstract"} {
  set corner $::env(CORNER)

  # technology, kit cells, the block's abstract, its model and its early model
  foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a
      asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_DFFHQNV2X asap7sc7p5t_DFFHQNH2V2X asap7sc7p5t_DFFHQNV4X
      fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$lef.lef
  }
  read_lef $views/jorhat_fre.lef
  read_liberty -max $views/jorhat_fre_$corner.lib
  read_liberty -min $views/jorhat_fre_${corner}_early.lib

  # a top level with one block, every block port on a top port of the same name, taken from the
  # netlist view's port declarations
  set declared {}
  set source [open $views/jorhat_fre.v]
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([\w$]+)\s*;} $line -> direction range name]} {
      lappend declared [list $direction [string trim $range] $name]
    } elseif {[llength $declared] && [string trim $line] ne ""} {
      break
    }
  }
  close $source
  if {![llength $declared]} {
    error "no port declarations in $views/jorhat_fre.v"
  }
  set names [lmap port $declared {lindex $port 2}]
  set top [open $work/top_$corner.v w]
  puts $top "module jorhat_fre_top ([join $names {, }]);"
  foreach port $declared {
    lassign $port direction range name
    puts $top "  $direction $range $name;"
  }
  puts $top "  jorhat_fre u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $top "endmodule"
  close $top
  read_verilog $work/top_$corner.v
  link_design jorhat_fre_top

  # every Liberty port against a LEF pin: name, direction and bus bits
  set master [[ord::get_db] findMaster jorhat_fre]
  set lef_pins {}
  set power_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend power_pins [$mterm getName]
    } else {
      dict set lef_pins [$mterm getName] $mterm
    }
  }
  set lib_bits 0
  set buses 0
  set scalars 0
  foreach lib_pin [get_lib_pins jorhat_fre_$corner/jorhat_fre/*] {
    set name [get_name $lib_pin]
    if {[$lib_pin is_bus]} {
      incr buses
      set width [llength [get_lib_pins jorhat_fre_$corner/jorhat_fre/$name\[*\]]]
      set lef_width [llength [lsearch -all -glob [dict keys $lef_pins] $name\\\[*\\\]]]
      if {$width != $lef_width} {
        miss "bus $name has $width bits in the Liberty and $lef_width in the LEF"
      }
      continue
    }
    incr lib_bits
    if {![$lib_pin is_bus_bit]} {
      incr scalars
    }
    if {![dict exists $lef_pins $name]} {
      miss "Liberty port $name has no LEF pin"
      continue
    }
    set mterm [dict get $lef_pins $name]
    set direction [string map {bidirect inout} [get_property $lib_pin direction]]
    if {$direction ne [string tolower [$mterm getIoType]]} {
      miss "$name is $direction in the Liberty and [$mterm getIoType] in the LEF"
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
      incr shapes [llength [$mpin getGeometry]]
    }
    if {!$shapes} {
      miss "LEF pin $name has no shape"
    }
    dict unset lef_pins $name
  }
  foreach name [dict keys $lef_pins] {
    miss "LEF pin $name has no Liberty port"
  }
  note ports $corner "$lib_bits Liberty port bits ($buses buses, $scalars scalars), LEF power pins $power_pins"

  # the early model has the same ports
  set late_ports [lib_ports jorhat_fre_$corner]
  set early_ports [lib_ports jorhat_fre_${corner}_early]
  foreach port $late_ports {
    if {$port ni $early_ports} {
      miss "port $port of the model is not in the early model"
    }
  }
  foreach port $early_ports {
    if {$port ni $late_ports} {
      miss "port $port of the early model is not in the model"
    }
  }

  # The timer takes setup from the max library and hold from the min library, so the hold checks
  # of the late model and the setup checks of the early model are never timed here. They are
  # compared as text instead, because a tool may take either from either model.
  set late_checks [lib_checks $views/jorhat_fre_$corner.lib]
  set early_checks [lib_checks $views/jorhat_fre_${corner}_early.lib]
  if {![llength $late_checks]} {
    miss "the model has no input check"
  }
  foreach late $late_checks early $early_checks {
    if {$late ne $early} {
      miss "input checks of the two models differ, first {$late} and {$early}"
      break
    }
  }
  note models $corner "[llength $late_checks] input check edges in the model, [llength $early_checks] in the early model"

  # every block pin on a net of the top level
  set block [ord::get_db_block]
  set inst [$block findInst u_block]
  set open 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      miss "block pin [[$iterm getMTerm] getName] is on no net"
      incr open
    }
  }
  note link $corner "[llength [$block getBTerms]] top ports, [llength [$inst getITerms]] block pins, $open open"

  # the block in a die 40 um larger on each side
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set die [list 0 0 [expr {$width + 80}] [expr {$height + 80}]]
  # the core margin is a whole number of sites and rows
  set core [list 10.8 10.8 [expr {$width + 80 - 10.8}] [expr {$height + 80 - 10.8}]]
  initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
  place_inst -name u_block -location {40 40} -orientation R0 -status FIRM
  set box [$inst getBBox]
  set placed [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  note place $corner "block $width x $height um at $placed in die $die"
  if {abs([lindex $placed 2] - [lindex $placed 0] - $width) > 0.001 || [lindex $placed 0] < [lindex $core 0]
      || [lindex $placed 2] > [lindex $core 2] || [lindex $placed 3] > [lindex $core 3]} {
    miss "the block is placed at $placed, outside the core or not at its own size"
  }

  # The model's port timing with the constraints' port load and undriven inputs. The clocks are
  # propagated, because with ideal clocks the model's clock tree arcs shift every figure by the
  # block's insertion delay.
  create_clock -name pix_clk -period 941 [get_ports pix_clk]
  create_clock -name reg_clk -period 4000 [get_ports reg_clk]
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock pix_clk [get_ports {s_hdr_tdata[0]}]
  set_output_delay 0 -clock pix_clk [get_ports {m_bl_tdata[0]}]
  set_input_delay 0 -clock reg_clk [get_ports {reg_addr[0]}]
  set_output_delay 0 -clock reg_clk [get_ports {reg_rdata[0]}]
  set_load 5 [all_outputs]
  foreach {port clock} $ports {
    port_timing model $corner $port $clock
  }

  # outputs at every clock slew and load
  foreach clock_slew $slews {
    set_input_transition $clock_slew [all_inputs]
    foreach load $loads {
      set_load $load [all_outputs]
      output_arrivals model $corner $clock_slew/$load
    }
  }

  # Every data input is launched by both clocks, so that each check of the model is reached. The
  # clocks are made asynchronous, because the paths between them are timed over many cycles and
  # give meaningless figures.
  set_input_delay 0 -clock pix_clk [all_inputs -no_clocks]
  set_input_delay 0 -clock reg_clk -add_delay [all_inputs -no_clocks]
  set_clock_groups -asynchronous -group pix_clk -group reg_clk
  foreach clock_slew $slews {
    foreach data_slew $slews {
      set_input_transition $clock_slew [all_inputs]
      set_input_transition $data_slew [all_inputs -no_clocks]
      input_checks model $corner $data_slew/$clock_slew
    }
  }
} elseif {$part eq "flat"} {
  set corner $::env(CORNER)
  set mode $::env(MODE)
  read_cells $corner
  read_verilog $views/jorhat_fre.v
  link_design jorhat_fre
  read_spef $views/jorhat_fre_$corner.spef

  # Drivers without parasitics. A driver on no net, or alone on its net, is an output left open in
  # the layout. One on a net with loads means the SPEF and the netlist disagree.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "report_parasitic_annotation printed no count: $text"
  }
  set open 0
  set dangling 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      miss "unannotated driver $name is not in the netlist"
    } elseif {[$pin net] eq "NULL"} {
      incr open
    } elseif {[llength [get_pins -of_objects [$pin net]]] + [llength [get_ports -quiet -of_objects [$pin net]]] == 1} {
      incr dangling
    } else {
      miss "net of $name has no parasitics"
    }
  }
  if {$partial} {
    miss "$partial drivers partly without parasitics"
  }
  note spef $corner $mode "$unannotated drivers without parasitics, $open on no net, $dangling alone on a net, $partial partly"

  if {$mode eq "bare"} {
    # the func constraints without the driving cells, as the model was written
    set source [open $views/jorhat_fre_func.sdc]
    set lines [split [read $source] \n]
    close $source
    set bare [open $work/bare_$corner.sdc w]
    puts $bare [join [lsearch -all -inline -not -regexp $lines {^set_driving_cell\s}] \n]
    close $bare
    read_sdc $work/bare_$corner.sdc
    foreach {port clock} $ports {
      port_timing flat $corner $port $clock
    }

    # Outputs at every clock slew and load. The SPEF is read again after each change, because
    # OpenSTA 3.1 keeps the reduced parasitics of the earlier load and gives stale delays.
    foreach clock_slew $slews {
      set_input_transition $clock_slew [all_inputs]
      foreach load $loads {
        set_load $load [all_outputs]
        read_spef $views/jorhat_fre_$corner.spef
        output_arrivals flat $corner $clock_slew/$load
      }
    }

    # input checks without the uncertainty, which the chip applies to the whole path
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    foreach clock_slew $slews {
      foreach data_slew $slews {
        set_input_transition $clock_slew [all_inputs]
        set_input_transition $data_slew [all_inputs -no_clocks]
        read_spef $views/jorhat_fre_$corner.spef
        input_checks flat $corner $data_slew/$clock_slew
      }
    }

    # and the ports once more without on-chip variation, at the constraints' load and an ideal edge
    set_load 5 [all_outputs]
    set_input_transition 0 [all_inputs]
    read_spef $views/jorhat_fre_$corner.spef
    unset_timing_derate
    foreach {port clock} $ports {
      port_timing nominal $corner $port $clock
    }
  } else {
    read_sdc $views/jorhat_fre_$mode.sdc
    report_checks -path_delay max -digits 1
    report_checks -path_delay min -digits 1
    set setup [ps [sta::worst_slack_cmd max]]
    set hold [ps [sta::worst_slack_cmd min]]
    set tns [ps [sta::total_negative_slack_cmd max]]
    note slack $corner $mode setup $setup hold $hold tns $tns
  }
} elseif {$part eq "verdict"} {
  # Warnings that every read of the kit prints, and that say nothing of the views. Any other
  # warning or error fails the read-back, so an unmatched object fails it whatever its message.
  set known {
    STA-1212 "the kit's cell libraries give a few cells a timing group on an output port"
  }
  set failures 0
  set figures [dict create]
  set outputs [dict create]
  set checks [dict create]
  set slacks {}
  set status [dict create]
  set times [open $work/status]
  while {[gets $times line] >= 0} {
    lassign $line session code seconds
    dict set status $session [list $code $seconds]
  }
  close $times

  foreach corner {ss tt ff} {
    foreach session [list abstract_$corner flat_func_$corner flat_shift_$corner flat_bare_$corner] {
      if {![dict exists $status $session]} {
        puts "read_views: $session did not run"
        incr failures
        continue
      }
      lassign [dict get $status $session] code seconds
      set log [open $work/$session.log]
      set lines [split [read $log] \n]
      close $log
      set warnings {}
      set skipped 0
      set notes {}
      set done 0
      foreach line $lines {
        if {[regexp {^\[(WARNING|ERROR) ([A-Z]+-\d+)\]} $line -> level id]
            || [regexp {^(Warning|Error) (\d+):} $line -> level id]} {
          if {[string is integer $id]} {
            set id STA-[format %04d $id]
          }
          if {[string toupper $level] eq "WARNING" && [dict exists $known $id]} {
            incr skipped
            continue
          }
          lappend warnings $line
        } elseif {[regexp {^Error:} $line]} {
          lappend warnings $line
        } elseif {[regexp {^read_views: (\S+) ?(.*)$} $line -> kind rest]} {
          switch $kind {
            miss {
              lappend warnings $line
            }
            port {
              lassign $rest source corner port figure value
              dict set figures [list $corner $port $figure] $source $value
            }
            output {
              lassign $rest source corner point port
              dict set outputs $corner $point $port $source [lrange $rest 4 end]
            }
            check {
              lassign $rest source corner point port check
              set key [list $corner $point $port $check $source]
              set entries {}
              if {[dict exists $checks {*}$key]} {
                set entries [dict get $checks {*}$key]
              }
              lappend entries [lrange $rest 5 end]
              dict set checks {*}$key $entries
            }
            slack {
              lappend slacks $rest
            }
            done {
              set done 1
            }
            ports - models - link - place - spef {
              lappend notes "$kind $rest"
            }
          }
        }
      }
      set verdict pass
      if {$code != 0 || !$done || [llength $warnings]} {
        set verdict fail
        incr failures
      }
      puts [format "%-16s %4s s  exit %s  %3d unmatched or unknown, %2d known warnings  %s" \
        $session $seconds $code [llength $warnings] $skipped $verdict]
      foreach line [concat $notes [lrange $warnings 0 9]] {
        puts "    $line"
      }
    }
  }

  # the clone record, read back against the netlist of the views
  if {![dict exists $status clones]} {
    puts "read_views: clones did not run"
    incr failures
  } else {
    lassign [dict get $status clones] code seconds
    set log [open $work/clones.log]
    set lines [split [string trim [read $log]] \n]
    close $log
    set done [expr {[lsearch -exact $lines "read_views: done"] >= 0}]
    set verdict [expr {$code == 0 && $done ? "pass" : "fail"}]
    if {$verdict eq "fail"} {
      incr failures
    }
    puts [format "%-16s %4s s  exit %s  %s" clones $seconds $code $verdict]
    foreach line [lrange $lines 0 20] {
      if {$line ne "read_views: done"} {
        puts "    $line"
      }
    }
  }

  puts ""
  puts [format "%-6s %-6s %-8s %8s %8s %8s" corner mode "" setup hold "tns"]
  foreach slack $slacks {
    lassign $slack corner mode - setup - hold - tns
    puts [format "%-6s %-6s %-8s %8s %8s %8s" $corner $mode ps $setup $hold $tns]
  }

  puts ""
  puts "port timing (ps): the model against the flat netlist with the func constraints less the"
  puts "driving cells, and the flat netlist also without on-chip variation and uncertainty (nominal)"
  puts [format "%-6s %-16s %-6s %8s %8s %8s %8s %8s" corner port figure model flat nominal "- flat" "- nominal"]
  set compared 0
  foreach corner {ss tt ff} {
    foreach {port clock} $ports {
      foreach figure {setup hold late early} {
        if {![dict exists $figures [list $corner $port $figure]]} {
          continue
        }
        set found [dict get $figures [list $corner $port $figure]]
        if {[llength [dict keys $found]] != 3} {
          puts "read_views: $figure of $port at $corner has only [dict keys $found]"
          incr failures
          continue
        }
        set model [dict get $found model]
        set flat [dict get $found flat]
        set nominal [dict get $found nominal]
        puts [format "%-6s %-16s %-6s %8s %8s %8s %8.1f %8.1f" $corner $port $figure $model $flat $nominal \
          [expr {$model - $flat}] [expr {$model - $nominal}]]
        incr compared
      }
    }
  }
  if {$compared != 24} {
    puts "read_views: $compared port figures compared, 24 expected"
    incr failures
  }

  # an early model arrival after the flat one fails, and so does a late one before it, at every
  # clock slew and output load
  puts ""
  puts "output arrivals (ps): the early model's min and the model's max arrival against the flat"
  puts "netlist with the func constraints less the driving cells, at every output bit and edge, for"
  puts "each slew at the clock ports (ps) and load on the outputs (fF)"
  puts [format "%-6s %5s %5s %5s  %-40s %s" corner slew load bits "early, latest model - flat" "late, earliest model - flat"]
  foreach corner {ss tt ff} {
    set expected [lmap clock_slew $slews {lmap load $loads {string cat $clock_slew/$load}}]
    set expected [concat {*}$expected]
    if {[dict exists $outputs $corner]} {
      foreach point [dict keys [dict get $outputs $corner]] {
        if {$point ni $expected} {
          puts "read_views: output arrivals at $corner at clock slew and load $point, which is no bound point"
          incr failures
        }
      }
    }
    set first {}
    foreach point $expected {
      lassign [split $point /] clock_slew load
      if {![dict exists $outputs $corner $point]} {
        puts "read_views: no output arrivals at $corner at $clock_slew ps and $load fF"
        incr failures
        continue
      }
      set bits 0
      set later {}
      set earlier {}
      set worst_early {}
      set worst_late {}
      set single {}
      dict for {port found} [dict get $outputs $corner $point] {
        if {[lsort [dict keys $found]] ne {flat model}} {
          lappend single "$port ([dict keys $found])"
          continue
        }
        incr bits
        set model [dict get $found model]
        set flat [dict get $found flat]
        foreach edge {rise fall} early_index {0 1} late_index {2 3} {
          set early [expr {[lindex $model $early_index] - [lindex $flat $early_index]}]
          set late [expr {[lindex $model $late_index] - [lindex $flat $late_index]}]
          if {$worst_early eq "" || $early > [lindex $worst_early 0]} {
            set worst_early [list $early $port $edge]
          }
          if {$worst_late eq "" || $late < [lindex $worst_late 0]} {
            set worst_late [list $late $port $edge]
          }
          if {$early > 0} {
            lappend later [list $early $port $edge]
          }
          if {$late < 0} {
            lappend earlier [list $late $port $edge]
          }
        }
      }
      set names [lsort [dict keys [dict get $outputs $corner $point]]]
      if {$first eq ""} {
        set first $names
      } elseif {$names ne $first} {
        puts "read_views: the outputs at $corner differ between clock slews and loads"
        incr failures
      }
      if {[llength $single]} {
        puts "read_views: [llength $single] outputs at $corner, $clock_slew ps and $load fF have one source only, first [lindex $single 0]"
        incr failures
      }
      if {!$bits} {
        puts "read_views: no output bit compared at $corner, $clock_slew ps and $load fF"
        incr failures
        continue
      }
      lassign $worst_early early port edge
      set early_text [format "%.3f (%s %s), %d later" $early $port $edge [llength $later]]
      lassign $worst_late late port edge
      set late_text [format "%.3f (%s %s), %d earlier" $late $port $edge [llength $earlier]]
      puts [format "%-6s %5s %5s %5d  %-40s %s" $corner $clock_slew $load $bits $early_text $late_text]
      foreach entry [lrange [lsort -decreasing -real -index 0 $later] 0 4] {
        lassign $entry early port edge
        puts [format "read_views: early %s of %s at %s, %s ps, %s fF is %.3f ps after the flat arrival" \
          $edge $port $corner $clock_slew $load $early]
      }
      foreach entry [lrange [lsort -increasing -real -index 0 $earlier] 0 4] {
        lassign $entry late port edge
        puts [format "read_views: late %s of %s at %s, %s ps, %s fF is %.3f ps before the flat arrival" \
          $edge $port $corner $clock_slew $load [expr {-$late}]]
      }
      if {[llength $later] || [llength $earlier]} {
        incr failures
      }
    }
  }

  # Every data input bit's checks in the model against the flat requirement without uncertainty,
  # at every data and clock slew. A model check below the flat one fails, and so does a figure that
  # one side has and the other lacks. In the func mode scan_en is held by case analysis, and the
  # resets have no hold relation.
  set unchecked {setup {scan_en} hold {scan_en pix_rst_n reg_rst_n}}
  puts ""
  puts "input checks (ps): the models' setup and hold against the flat requirement with on-chip"
  puts "variation and without uncertainty, at every data input bit and edge, for each slew at the"
  puts "data ports and at the clock ports (ps)"
  puts [format "%-6s %5s %5s %5s  %-40s %s" corner data clock bits "setup, lowest model - flat" "hold, lowest model - flat"]
  foreach corner {ss tt ff} {
    set expected [concat {*}[lmap clock_slew $slews {lmap data_slew $slews {string cat $data_slew/$clock_slew}}]]
    if {[dict exists $checks $corner]} {
      foreach point [dict keys [dict get $checks $corner]] {
        if {$point ni $expected} {
          puts "read_views: input checks at $corner at data and clock slew $point, which is no bound point"
          incr failures
        }
      }
    }
    foreach point $expected {
      lassign [split $point /] data_slew clock_slew
      set where "$corner, $data_slew and $clock_slew ps"
      if {![dict exists $checks $corner $point]} {
        puts "read_views: no input checks at $where"
        incr failures
        continue
      }
      set texts {}
      set below {}
      set problems {}
      foreach check {setup hold} {
        set lowest {}
        set low 0
        set none {}
        dict for {port found} [dict get $checks $corner $point] {
          if {![dict exists $found $check model] || ![dict exists $found $check flat]} {
            lappend problems "$check of $port at $where is missing from the [expr {[dict exists $found $check model] ? "flat netlist" : "model"}]"
            continue
          }
          set model [dict get $found $check model]
          set flat [dict get $found $check flat]
          if {$model eq {none} || $flat eq {none}} {
            if {$model ne $flat} {
              lappend problems "$check of $port at $where is [expr {$model eq {none} ? "missing from the model" : "missing from the flat netlist"}]"
            } elseif {$port ni [dict get $unchecked $check]} {
              lappend problems "$port at $where has no $check check in the model or the flat netlist"
            }
            lappend none $port
            continue
          }
          set model_keys [lsort [lmap entry $model {lrange $entry 0 1}]]
          set flat_keys [lsort [lmap entry $flat {lrange $entry 0 1}]]
          if {$model_keys ne $flat_keys} {
            lappend problems "$check of $port at $where is against {$model_keys} in the model and {$flat_keys} flat"
            continue
          }
          foreach entry $model {
            set kind [lrange $entry 0 1]
            set other [lsearch -exact -inline -index 1 [lsearch -exact -all -inline -index 0 $flat [lindex $kind 0]] [lindex $kind 1]]
            foreach edge {rise fall} model_value [lrange $entry 2 3] flat_value [lrange $other 2 3] {
              if {$model_value eq "-" || $flat_value eq "-"} {
                if {$model_value ne $flat_value} {
                  lappend problems "$check $edge of $port at $where ($kind) is missing from the [expr {$model_value eq "-" ? "model" : "flat netlist"}]"
                }
                continue
              }
              set difference [expr {$model_value - $flat_value}]
              if {$lowest eq "" || $difference < [lindex $lowest 0]} {
                set lowest [list $difference $port $edge]
              }
              if {$difference < 0} {
                lappend below [list $difference $check $port $edge]
                incr low
              }
            }
          }
        }
        foreach port [dict get $unchecked $check] {
          if {$port ni $none} {
            lappend problems "$port at $where has a $check check, none expected"
          }
        }
        if {$lowest eq ""} {
          lappend problems "no $check figure compared at $where"
          lappend texts none
          continue
        }
        lassign $lowest difference port edge
        lappend texts [format "%.3f (%s %s), %d below" $difference $port $edge $low]
      }
      puts [format "%-6s %5s %5s %5d  %-40s %s" $corner $data_slew $clock_slew [dict size [dict get $checks $corner $point]] {*}$texts]
      foreach entry [lrange [lsort -increasing -real -index 0 $below] 0 4] {
        lassign $entry difference check port edge
        puts [format "read_views: model %s %s of %s at %s is %.3f ps below the flat requirement" $check $edge $port $where [expr {-$difference}]]
      }
      foreach problem [lrange $problems 0 4] {
        puts "read_views: $problem"
      }
      if {[llength $problems] > 5} {
        puts "read_views: and [expr {[llength $problems] - 5}] more at $where"
      }
      if {[llength $problems] || [llength $below]} {
        incr failures
      }
    }
  }

  puts ""
  if {$failures} {
    puts "read_views: FAIL, $failures sessions or figures failed"
    exit 1
  }
  puts "read_views: PASS, every view read back at SS, TT and FF with every object matched, models bounded by flat timing at every port bit, load and slew, clone record matched to the netlist"
  exit 0
}
note done
