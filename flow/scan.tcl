set block [ord::get_db_block]

# the clock port that reaches a register pin, followed back through clock gates and buffers
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

# what launches a net through buffers and inverters: a port, or the clock port of a register
proc launch {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match DFFHQN* $master] || [string match SDFH* $master]} {
            return [clock_port [$inst findITerm CLK]]
        }
        if {![regexp {^(INV|BUF|HB)} $master]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# swap each flop for its scan twin of the same drive and Vt, under the same name, with the
# enable on scan_en. until the chains are stitched after global placement, each flop's scan
# input takes its own output, which loads the output as the chain will and leaves placement
# undisturbed. flops swapped before are left alone.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x[123]_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> suffix]} {
        continue
    }
    set twin [[ord::get_db] findMaster SDFH$suffix]
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    [$scan findITerm CLK] connect $clock
    [$scan findITerm D] connect $data
    [$scan findITerm QN] connect $output
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect $output
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    incr swapped
}
puts "scan: $swapped flops swapped"

# stitch by placement: chains 0 to 6 split the pixel clock registers into bands of equal count
# from west to east, and chain 7 takes the register clock. each band is walked in columns,
# up and down in turn, from the south edge where the scan ports are.
proc scan_stitch {{column_width 5.0}} {
    set block [ord::get_db_block]
    set microns [$block getDbUnitsPerMicron]

    set pix_flops {}
    set reg_flops {}
    set first_stages {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set entry [list $inst [expr {double($x) / $microns}] [expr {double($y) / $microns}]]
        set own [clock_port [$inst findITerm CLK]]
        if {$own eq "reg_clk"} {
            lappend reg_flops $entry
        } else {
            lappend pix_flops $entry
        }

        # the first stage of a synchronizer samples an asynchronous reset or a register of the
        # other domain. no chain may end on one.
        set source [launch [[$inst findITerm D] getNet]]
        if {[string match *_rst_n $source] || ([string match *_clk $source] && $source ne $own)} {
            lappend first_stages $inst
        }
    }

    set bands {}
    set sorted [lsort -real -index 1 $pix_flops]
    set count [llength $sorted]
    for {set chain 0} {$chain < 7} {incr chain} {
        set first [expr {$chain * $count / 7}]
        set last [expr {($chain + 1) * $count / 7 - 1}]
        lappend bands [lrange $sorted $first $last]
    }
    lappend bands $reg_flops

    set chain 0
    foreach band $bands {
        set west [tcl::mathfunc::min {*}[lmap entry $band {lindex $entry 1}]]
        set keyed {}
        foreach entry $band {
            lassign $entry inst x y
            set column [expr {int(($x - $west) / $column_width)}]
            set height [expr {$column % 2 ? -$y : $y}]
            lappend keyed [list $inst $column $height]
        }
        set order [lmap entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {lindex $entry 0}]

        while {[lindex $order end] in $first_stages} {
            set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
        }

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $previous
        }
        foreach inst $order {
            set input [$inst findITerm SI]
            $input disconnect
            $input connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # the rtl ties the scan outputs low: take the port over and sweep the tie behind it
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set dead [list [$scan_out getNet]]
        $scan_out disconnect
        $scan_out connect $previous
        while {[llength $dead]} {
            set net [lindex $dead 0]
            set dead [lrange $dead 1 end]
            if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
                continue
            }
            set driver [lindex [$net getITerms] 0]
            if {![$driver isOutputSignal]} {
                continue
            }
            set inst [$driver getInst]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend dead [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }

        puts "scan: chain $chain [llength $order] flops, ends on [[lindex $order end] getName]"
        incr chain
    }
}

# ---------------------------------------------------------------------------------------------------
# Clock-aware order, after the clock tree is built.
#
# The chains of scan_stitch follow the placement alone, so neighbours in a chain often hang on
# different leaves of the tree, and the skew between them puts a hold buffer on the hop. Here the
# chains are stitched again along the tree: each clock's tree is walked from its port, depth first,
# and each net's flops and subtrees are visited nearest first from where the walk stands, so that
# flops of one leaf net follow each other and leaves of one parent follow each other. The pixel
# clock's sequence is then cut into chains 0 to 6 of equal count, and the register clock's is chain 7.
# A register clone takes its original's scan input, as clone.tcl left it. No chain ends on the first
# stage of a synchronizer. The order is written to a file, which is the scan order view of the
# hand-off and the order that scripts/scan_shift.py holds the netlist to.

proc scan_original {name} {
    if {[regexp {^(.*)_clone\d+(\$_\w+_)?$} $name -> stem kind]} {
        set original "$stem$kind"
        if {[[ord::get_db_block] findInst $original] ne "NULL"} {
            return $original
        }
    }
    return $name
}

proc scan_is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc scan_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the clock tree below a net: ::tree_flops($net) holds the scan flops on the net as {name x y},
# ::tree_children($net) the nets below its buffers, inverters and clock gates, ::tree_sum($net)
# the count and coordinate sums of every flop below
proc scan_tree {net} {
    set flops {}
    set children {}
    set count 0
    set sx 0
    set sy 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "CLK"} {
            lassign [scan_centre $inst] x y
            lappend flops [list [$inst getName] $x $y]
            incr count
            incr sx $x
            incr sy $y
        } elseif {([scan_is_repeater $inst] && $pin eq "A") || ([string match ICG* $master] && $pin eq "CLK")} {
            set below [scan_output_net $inst]
            if {$below eq "NULL"} {
                continue
            }
            scan_tree $below
            lassign $::tree_sum([$below getName]) c x y
            if {$c} {
                lappend children [list [$below getName] $c $x $y]
                incr count $c
                incr sx $x
                incr sy $y
            }
        }
    }
    set ::tree_flops([$net getName]) $flops
    set ::tree_children([$net getName]) $children
    set ::tree_sum([$net getName]) [list $count $sx $sy]
}

# nearest first from (x, y); ties go to the name, so the order does not rest on handles
proc scan_nearest {items x y} {
    set order {}
    while {[llength $items]} {
        set best -1
        set best_key {}
        set index 0
        foreach item $items {
            lassign $item name ix iy
            set key [list [expr {abs($ix - $x) + abs($iy - $y)}] $name]
            if {$best < 0 || [lindex $key 0] < [lindex $best_key 0] ||
                ([lindex $key 0] == [lindex $best_key 0] && [string compare [lindex $key 1] [lindex $best_key 1]] < 0)} {
                set best $index
                set best_key $key
            }
            incr index
        }
        set item [lindex $items $best]
        lappend order $item
        set items [lreplace $items $best $best]
        lassign $item name x y
    }
    return $order
}

# the walk: appends flop names to ::tree_sequence and moves ::tree_at
proc scan_walk {net_name} {
    # the flops on this net form one group, placed at their centroid; each subtree is another
    set groups {}
    set flops $::tree_flops($net_name)
    if {[llength $flops]} {
        set sx 0
        set sy 0
        foreach flop $flops {
            incr sx [lindex $flop 1]
            incr sy [lindex $flop 2]
        }
        set n [llength $flops]
        lappend groups [list "" [expr {$sx / $n}] [expr {$sy / $n}]]
    }
    foreach child $::tree_children($net_name) {
        lassign $child name c sx sy
        lappend groups [list $name [expr {$sx / $c}] [expr {$sy / $c}]]
    }
    lassign $::tree_at x y
    foreach group [scan_nearest $groups $x $y] {
        set name [lindex $group 0]
        if {$name eq ""} {
            lassign $::tree_at x y
            foreach flop [scan_nearest $flops $x $y] {
                lassign $flop flop_name fx fy
                lappend ::tree_sequence $flop_name
                set ::tree_at [list $fx $fy]
            }
        } else {
            scan_walk $name
        }
    }
}

proc scan_port_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the net that a scan input port's buffers end on: the head of the chain
proc scan_head_net {bterm} {
    set net [$bterm getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} continue; set iterm}]
        if {[llength $loads] != 1 || [llength [$net getBTerms]] != 1} {
            return $net
        }
        set inst [[lindex $loads 0] getInst]
        if {![scan_is_repeater $inst] || [string match INV* [[$inst getMaster] getName]]} {
            return $net
        }
        set net [scan_output_net $inst]
    }
}

# the input pin that a scan output port is fed through: the port itself, or the input of the first
# buffer of a run of buffers that feeds nothing but the port
proc scan_tail_pin {bterm} {
    set pin $bterm
    set net [$bterm getNet]
    while {1} {
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            return $pin
        }
        set inst [$driver getInst]
        if {![scan_is_repeater $inst] || [string match INV* [[$inst getMaster] getName]]} {
            return $pin
        }
        set input [$inst findITerm A]
        set upstream [$input getNet]
        set loads [lmap iterm [$upstream getITerms] {if {[$iterm isOutputSignal]} continue; set iterm}]
        set pin $input
        set net $upstream
        # a buffer whose input net feeds more than it can't be walked past: its input is the pin
        if {[llength $loads] != 1 || [llength [$upstream getBTerms]]} {
            return $pin
        }
    }
}

# the sinks that a flop's output reaches through buffers and inverters, scan inputs aside
proc scan_functional_sinks {inst} {
    set count 0
    set nets [list [[$inst findITerm QN] getNet]]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [$net getName] in $seen} {
            continue
        }
        lappend seen [$net getName]
        incr count [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[scan_is_repeater $load]} {
                lappend nets [scan_output_net $load]
            } elseif {[[$iterm getMTerm] getName] ne "SI"} {
                incr count
            }
        }
    }
    return $count
}

# A flop drives its successor's scan input and those of the successor's clones. The registers that the
# specification bounds to 24 sinks (the predictors' and those feeding them, flow/clone.tcl) are cloned
# down to that bound with their own successor in mind, so a flop with clones follows only a flop that
# has room for the clones' scan inputs; otherwise it moves on behind the next flop that has.
proc scan_fanout_order {order clones_of limit} {
    set block [ord::get_db_block]
    set moved 0
    set index 1
    set guard 0
    while {$index < [llength $order] && $guard < 100000} {
        incr guard
        set name [lindex $order $index]
        set extra [expr {[dict exists $clones_of $name] ? [llength [dict get $clones_of $name]] : 0}]
        set before [lindex $order [expr {$index - 1}]]
        if {!$extra || [scan_functional_sinks [$block findInst $before]] + 1 + $extra <= $limit} {
            incr index
            continue
        }
        set target -1
        for {set other [expr {$index + 1}]} {$other < [llength $order] && $other <= $index + 64} {incr other} {
            set candidate [lindex $order $other]
            if {[dict exists $clones_of $candidate]} {
                continue
            }
            if {[scan_functional_sinks [$block findInst $candidate]] + 1 + $extra <= $limit} {
                set target $other
                break
            }
        }
        if {$target < 0} {
            error "scan order: no flop within 64 places has room for the scan inputs of $name and its clones"
        }
        set order [linsert [lreplace $order $index $index] $target $name]
        incr moved
    }
    return [list $order $moved]
}

proc scan_order_by_tree {order_file} {
    set block [ord::get_db_block]

    # flops, clones and synchronizer first stages
    set originals {}
    set clones_of [dict create]
    set first_stages {}
    set clock_of [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set name [$inst getName]
        set own [clock_port [$inst findITerm CLK]]
        dict set clock_of $name $own
        set original [scan_original $name]
        if {$original ne $name} {
            dict lappend clones_of $original $name
            continue
        }
        lappend originals $name
        set source [launch [[$inst findITerm D] getNet]]
        if {[string match *_rst_n $source] || ([string match *_clk $source] && $source ne $own)} {
            lappend first_stages $name
        }
    }

    # the two sequences
    set sequences {}
    foreach {clock port} {pix_clk scan_in[0] reg_clk scan_in[7]} {
        array unset ::tree_flops
        array unset ::tree_children
        array unset ::tree_sum
        set ::tree_sequence {}
        set ::tree_at [scan_port_centre [$block findBTerm $port]]
        set root [[$block findBTerm $clock] getNet]
        scan_tree $root
        scan_walk [$root getName]
        set sequence [lmap name $::tree_sequence {
            if {[scan_original $name] ne $name} continue
            set name
        }]
        set expected [lmap name $originals {if {[dict get $clock_of $name] ne $clock} continue; set name}]
        if {[llength $sequence] != [llength $expected] || [llength [lsort -unique $sequence]] != [llength $sequence]} {
            error "scan order: the $clock tree reaches [llength $sequence] flops, [llength $expected] expected"
        }
        dict set sequences $clock $sequence
    }

    # chains
    set chains {}
    set pix [dict get $sequences pix_clk]
    set count [llength $pix]
    for {set chain 0} {$chain < 7} {incr chain} {
        lappend chains [lrange $pix [expr {$chain * $count / 7}] [expr {($chain + 1) * $count / 7 - 1}]]
    }
    lappend chains [dict get $sequences reg_clk]

    set lines [list "# scan order of jorhat_fre, written by flow/scan.tcl at the clock tree stage" \
        "# chain N CLOCK FLOPS flops, then the input port, each flop in shift order, each register clone" \
        "# beside its original, and the output port"]
    set chain 0
    set hops_same 0
    set hops 0
    set moved_for_fanout 0
    foreach order $chains {
        lassign [scan_fanout_order $order $clones_of 24] order moved
        incr moved_for_fanout $moved
        while {[lindex $order end] in $first_stages} {
            set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
        }
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set tail [scan_tail_pin $scan_out]
        set previous [scan_head_net $scan_in]
        set clock [expr {$chain < 7 ? "pix_clk" : "reg_clk"}]
        lappend lines "chain $chain $clock [llength $order] flops" "in scan_in\[$chain\]"
        set last_leaf ""
        foreach name $order {
            set inst [$block findInst $name]
            set input [$inst findITerm SI]
            $input disconnect
            $input connect $previous
            lappend lines "flop $name"
            if {[dict exists $clones_of $name]} {
                foreach clone [lsort [dict get $clones_of $name]] {
                    set clone_input [[$block findInst $clone] findITerm SI]
                    $clone_input disconnect
                    $clone_input connect $previous
                    lappend lines "clone $clone"
                }
            }
            set leaf [[[$inst findITerm CLK] getNet] getName]
            if {$last_leaf ne ""} {
                incr hops
                if {$leaf eq $last_leaf} {
                    incr hops_same
                }
            }
            set last_leaf $leaf
            set previous [[$inst findITerm QN] getNet]
        }
        $tail disconnect
        $tail connect $previous
        lappend lines "out scan_out\[$chain\]"
        puts "scan order: chain $chain [llength $order] flops, ends on [lindex $order end]"
        incr chain
    }

    # buffers that fed only the old hops
    set swept 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![scan_is_repeater $inst]} {
                continue
            }
            set output [scan_output_net $inst]
            if {$output ne "NULL" && ([llength [$output getBTerms]] ||
                [llength [lmap iterm [$output getITerms] {if {[$iterm isOutputSignal]} continue; set iterm}]])} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr swept
            set again 1
        }
    }

    set out [open $order_file w]
    puts $out [join $lines "\n"]
    close $out
    puts "scan order: $hops_same of $hops hops stay on one clock net, $moved_for_fanout flops with clones moved for their predecessor's fanout, $swept unloaded buffers removed, order in $order_file"
}
