source flow/setup.tcl
set build $::env(BUILD_DIR)
read_design $build/place.odb
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]

set started [clock seconds]
set block [ord::get_db_block]
set limit 24

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB\d|CKINV)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]}]
}

proc in_predictor {name} {
    return [regexp {^g_lane\\?\[\d+\\?\][./]u_(chroma|luma)_pred[./]} $name]
}

proc is_port {pin} {
    return [string match *_p_odb__dbBTerm $pin]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# what drives a net, through buffers and inverters: {port NAME}, {inst INST} or {none {}}
proc source_of {net} {
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return [list inst $inst]
        }
        set net [[$inst findITerm A] getNet]
    }
    return {none {}}
}

proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        lassign [source_of $net] kind what
        if {$kind eq "port"} {
            return $what
        }
        if {$kind ne "inst" || ![string match ICG* [[$what getMaster] getName]]} {
            break
        }
        set net [[$what findITerm CLK] getNet]
    }
    return ""
}

# Synchronizer stages are never cloned: a copy of a last stage could resolve a metastable first
# stage differently from the original. The reset synchronizer keeps its repair_design tree.
proc first_stage {inst} {
    lassign [source_of [[$inst findITerm D] getNet]] kind what
    if {$kind eq "port"} {
        return [string match *_rst_n $what]
    }
    return [expr {$kind eq "inst" && [is_register $what] && [clock_of $what] ne [clock_of $inst]}]
}

proc synchronizer_stage {inst} {
    if {[first_stage $inst]} {
        return 1
    }
    lassign [source_of [[$inst findITerm D] getNet]] kind what
    return [expr {$kind eq "inst" && [is_register $what] && [first_stage $what]}]
}

# registers inside the predictors and those that drive the predictors' inputs through buffers and
# inverters. scan inputs and enables are not predictor inputs.
proc predictor_registers {} {
    set registers [dict create]
    foreach inst [$::block getInsts] {
        if {![in_predictor [$inst getName]] || [is_repeater $inst]} {
            continue
        }
        if {[is_register $inst]} {
            dict set registers [$inst getName] $inst
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {SI SE}} {
                continue
            }
            lassign [source_of [$iterm getNet]] kind what
            if {$kind eq "inst" && [is_register $what]} {
                dict set registers [$what getName] $what
            }
        }
    }
    return $registers
}

# the tree below a net: sinks go to ::leaves as {pin inverted x y}, buffers and inverters to ::cells
proc walk {net inverted} {
    foreach bterm [$net getBTerms] {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        lappend ::leaves [list $bterm $inverted {*}[centre $box]]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![is_repeater $inst]} {
            lappend ::leaves [list $iterm $inverted {*}[centre [$inst getBBox]]]
            continue
        }
        lappend ::cells $inst
        set below [expr {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]] ? !$inverted : $inverted}]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                walk [$output getNet] $below
            }
        }
    }
}

proc sink_count {inst} {
    set ::leaves {}
    set ::cells {}
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL"} {
        walk $net 0
    }
    return [llength $::leaves]
}

# recursive bisection across the longer side, with the counts in proportion to the parts
proc bisect {leaves parts} {
    if {$parts <= 1} {
        return [list $leaves]
    }
    set xs [lmap leaf $leaves {lindex $leaf 2}]
    set ys [lmap leaf $leaves {lindex $leaf 3}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 2 : 3}] $leaves]
    set low [expr {$parts / 2}]
    set count [expr {([llength $leaves] * $low + $parts - 1) / $parts}]
    return [concat [bisect [lrange $sorted 0 $count-1] $low] \
                [bisect [lrange $sorted $count end] [expr {$parts - $low}]]]
}

proc centroid {leaves} {
    set x 0
    set y 0
    foreach leaf $leaves {
        incr x [lindex $leaf 2]
        incr y [lindex $leaf 3]
    }
    return [list [expr {$x / [llength $leaves]}] [expr {$y / [llength $leaves]}]]
}

proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setOrient R0
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc new_net {} {
    incr ::serial
    return [odb::dbNet_create $::block "clone_net_$::serial"]
}

proc clone_name {name} {
    if {![regexp {^(.*)(\$_\w+_)$} $name -> stem kind]} {
        set stem $name
        set kind ""
    }
    for {set index 1} {[$::block findInst "${stem}_clone$index$kind"] ne "NULL"} {incr index} {}
    return "${stem}_clone$index$kind"
}

# A group is an original register and its clones. Its sinks are pooled, its buffer and inverter
# trees and its clones are removed, and the sinks are split into clusters of at most the limit.
# The original keeps the cluster with its scan successor, so the chains are unchanged.
proc rebuild {original} {
    set name [$original getName]
    set members [list $original {*}[dict get $::clones $name]]

    set ::leaves {}
    set ::cells {}
    foreach member $members {
        walk [[$member findITerm QN] getNet] 0
    }
    set doomed [lrange $members 1 end]
    set leaves [lmap leaf $::leaves {
        set pin [lindex $leaf 0]
        expr {![is_port $pin] && [$pin getInst] in $doomed ? [continue] : $leaf}
    }]
    set inner {}
    foreach cell $::cells {
        foreach iterm [$cell getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inner [$iterm getNet]
            }
        }
    }

    # take the trees and the old clones away
    foreach leaf $leaves {
        [lindex $leaf 0] disconnect
    }
    foreach cell $::cells {
        odb::dbInst_destroy $cell
    }
    # Destroyed nets free their ids for the nets that are created next, so the order is taken
    # from the names: the handles' strings are memory addresses, which differ between runs.
    foreach net_name [lsort -unique [lmap net $inner {$net getName}]] {
        odb::dbNet_destroy [$::block findNet $net_name]
    }
    foreach clone $doomed {
        set net [[$clone findITerm QN] getNet]
        dict unset ::clone_of [$clone getName]
        odb::dbInst_destroy $clone
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
    incr ::removed [llength $::cells]

    # clusters
    set parts [expr {([llength $leaves] + $::limit - 1) / $::limit}]
    set clusters [bisect $leaves $parts]
    set home ""
    for {set index 0} {$index < $parts} {incr index} {
        foreach leaf [lindex $clusters $index] {
            set pin [lindex $leaf 0]
            if {[is_port $pin] ||
                ([[$pin getMTerm] getName] eq "SI" && ![dict exists $::clone_of [[$pin getInst] getName]])} {
                set home $index
            }
        }
    }
    if {$home eq ""} {
        lassign [centre [$original getBBox]] x y
        set distances [lmap cluster $clusters {
            lassign [centroid $cluster] cx cy
            expr {abs($cx - $x) + abs($cy - $y)}
        }]
        set home [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    }

    # drivers: the original at home, a clone at the centroid of every other cluster
    set made {}
    for {set index 0} {$index < $parts} {incr index} {
        set cluster [lindex $clusters $index]
        if {$index == $home} {
            set driver [[$original findITerm QN] getNet]
            set at [centre [$original getBBox]]
        } else {
            set clone [odb::dbInst_create $::block [$original getMaster] [clone_name $name]]
            set at [centroid $cluster]
            place_at $clone {*}$at
            set driver [new_net]
            [$clone findITerm QN] connect $driver
            lappend made $clone
            dict set ::clone_of [$clone getName] $name
        }

        # The inverter goes next to its register, not among the sinks, because the x1 scan flop
        # is slow on a long wire.
        set inverted [lmap leaf $cluster {expr {[lindex $leaf 1] ? $leaf : [continue]}}]
        if {[llength $inverted]} {
            incr ::serial
            set inverter [odb::dbInst_create $::block $::inverter_master "clone_inv_$::serial"]
            place_at $inverter {*}$at
            [$inverter findITerm A] connect $driver
            set flipped [new_net]
            [$inverter findITerm Y] connect $flipped
            incr ::inverters
        }
        foreach leaf $cluster {
            [lindex $leaf 0] connect [expr {[lindex $leaf 1] ? $flipped : $driver}]
        }
    }

    # The clones copy every input of the original, scan input and enable included, so they shift
    # the same bit as the original and hold its value in every mode. None of them is on a chain.
    foreach clone $made {
        foreach iterm [$original getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
    }
    dict set ::clones $name $made
}

# worst setup slack at ss of the paths through the outputs of a group
proc worst_slack {insts} {
    set pins {}
    foreach inst $insts {
        lappend pins {*}[get_pins "[$inst getName]/QN"]
    }
    set paths [find_timing_paths -through $pins -scenes ss -path_delay max]
    if {![llength $paths]} {
        return ""
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc ss_totals {} {
    set scene [sta::find_scene ss]
    return [list [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene max]}]] \
                [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]]
}

# timing before
estimate_parasitics -placement
lassign [ss_totals] wns_before tns_before
puts "clone: ss before, worst slack $wns_before ps, tns $tns_before ps"

# Cloning repeats until no group is over the limit, because the clones' scan and data inputs load
# the registers that drive them, which may be predictor registers themselves.
set inverter_master [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
set clones [dict create]
set clone_of [dict create]
set originals [dict create]
set serial 0
set removed 0
set inverters 0
for {set round 1} {$round <= 5} {incr round} {
    set over [dict create]
    set skipped 0
    dict for {name inst} [predictor_registers] {
        set count [sink_count $inst]
        if {$count <= $limit} {
            continue
        }
        if {[synchronizer_stage $inst]} {
            incr skipped
            continue
        }
        set original [expr {[dict exists $clone_of $name] ? [dict get $clone_of $name] : $name}]
        if {![dict exists $over $original]} {
            dict set over $original $count
        }
    }
    puts "clone: round $round, [dict size $over] registers over $limit, $skipped synchronizer stages left alone"
    if {$round > 1} {
        foreach name [dict keys $over] {
            puts "clone: again [string map {\\ {}} $name]"
        }
    }
    if {![dict size $over]} {
        break
    }

    estimate_parasitics -placement
    dict for {name count} $over {
        set original [$block findInst $name]
        if {![dict exists $originals $name]} {
            dict set clones $name {}
            dict set originals $name [list $round [sink_count $original] [worst_slack [list $original]]]
        }
    }
    dict for {name count} $over {
        rebuild [$block findInst $name]
    }
}
if {[dict size $over]} {
    puts "clone: still [dict size $over] registers over $limit after [expr {$round - 1}] rounds"
}

set clone_count [tcl::mathop::+ 0 {*}[lmap {name made} $clones {llength $made}]]
puts "clone: [dict size $originals] registers, $clone_count clones, $inverters inverters added, $removed buffers and inverters removed"

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# legalize
detailed_placement
optimize_mirroring
detailed_placement

# Timing is repaired once more on the legal placement, because moving the clones and the new
# buffers to legal sites costs a few picoseconds on the paths just repaired.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
global_connect

# timing after
estimate_parasitics -placement
lassign [ss_totals] wns_after tns_after

# record
set file [open $build/clone.csv w]
puts $file "kind,name,original,round,sinks_before,sinks_after,clones,slack_before_ps,slack_after_ps"
dict for {name record} $originals {
    lassign $record round fanout slack
    set original [$block findInst $name]
    set made [dict get $clones $name]
    set plain [string map {\\ {}} $name]
    puts $file [join [list register $plain {} $round $fanout [sink_count $original] [llength $made] \
        $slack [worst_slack [list $original {*}$made]]] ,]
    foreach clone $made {
        puts $file [join [list clone [string map {\\ {}} [$clone getName]] $plain {} {} [sink_count $clone] {} {} {}] ,]
    }
}
close $file

# reports
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "clone: ss before, worst slack $wns_before ps, tns $tns_before ps"
puts "clone: ss after, worst slack $wns_after ps, tns $tns_after ps"
puts "clone: [dict size $originals] registers, $clone_count clones, $inverters inverters added, $removed buffers and inverters removed"
puts "clone: [expr {[clock seconds] - $started}] s"

write_db $build/clone.odb
