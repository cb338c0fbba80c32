set passed 0
set failed 0

# An item body calls flaw for each shortfall and returns the detail of a pass. A Tcl error inside
# the body fails the item, so a setting or object that can't be read never passes.
proc flaw {text} {
    lappend ::flaws $text
}

proc item {name body} {
    set ::flaws {}
    if {[catch {uplevel #0 $body} detail]} {
        lappend ::flaws $detail
    }
    if {[llength $::flaws]} {
        set shown [lrange $::flaws 0 5]
        if {[llength $::flaws] > 6} {
            lappend shown "and [expr {[llength $::flaws] - 6}] more"
        }
        puts "FAIL $name [join $shown {, }]"
        incr ::failed
    } else {
        puts "PASS $name $detail"
        incr ::passed
    }
}

proc finish {} {
    puts "$::passed passed, $::failed failed"
    exit [expr {$::failed > 0}]
}

proc setting {name} {
    set file [open flow/config.mk]
    set text [read $file]
    close $file
    if {![regexp -line "^\\s*(?:export\\s+)?$name\\s*\[:?\]?=\\s*(\\S+)" $text -> value]} {
        error "$name not set in flow/config.mk"
    }
    if {![string is double -strict $value]} {
        error "$name = $value is not a number"
    }
    return $value
}

proc flop_count {count} {
    return [expr {$count == 1 ? "1 flop" : "$count flops"}]
}

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# database
item database {
    if {![info exists ::env(DB)] || ![file isfile $::env(DB)]} {
        error "no database, set DB to a placed odb"
    }
    source flow/setup.tcl
    read_design $::env(DB)
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    if {[$core dx] <= 0 || [$core dy] <= 0} {
        error "no core area"
    }
    set unplaced 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            incr unplaced
        }
    }
    if {$unplaced} {
        flaw "$unplaced instances not placed"
    }
    format "%s, %d instances placed" $::env(DB) [llength [$block getInsts]]
}
if {$failed} {
    finish
}

# utilization
# Fill and decap are left out because they only take up space that is left free. Taps count,
# because the floorplan sized the core with them. A database with detailed routing is held to the
# routed range, any earlier one to the placed range, which allows for the growth from placement to
# routing (flow/config.mk).
item utilization {
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        set low [setting UTILIZATION_MIN]
        set high [setting FP_UTILIZATION]
        set stage routed
    } else {
        set low [setting PLACED_UTILIZATION_MIN]
        set high [setting PLACED_UTILIZATION_MAX]
        set stage placed
    }
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [regexp {^(DECAP|FILLER)} [$master getName]]} {
            continue
        }
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    set percent [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
    if {$percent > $high} {
        flaw [format "%.2f%% %s is above %s%%" $percent $stage $high]
    } elseif {$percent < $low} {
        flaw [format "%.2f%% %s is below %s%%" $percent $stage $low]
    }
    format "%.2f%% of the core %s, within %s%% to %s%%" $percent $stage $low $high
}

# aspect
item aspect {
    set target [setting FP_ASPECT]
    set aspect [expr {double([$core dx]) / [$core dy]}]
    if {abs($aspect / $target - 1) > 0.01} {
        flaw [format "core %s x %s um is %.3f, target %s" [um [$core dx]] [um [$core dy]] $aspect $target]
    }
    format "core %s x %s um, %.3f" [um [$core dx]] [um [$core dy]] $aspect
}

# macros
# odb holds DEF's FIXED status as FIRM.
item macros {
    set flush [expr {round(0.5 * $dbu)}]
    set channel_min [expr {round(10 * $dbu)}]
    set macros {}
    set counts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
            dict incr counts [[$inst getMaster] getName]
        }
    }
    if {![llength $macros]} {
        error "no macros found"
    }
    foreach {master count} {fakeregfile_128x64 2 fakeram_256x64 7} {
        set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
        if {$found != $count} {
            flaw "$found $master, $count expected"
        }
    }
    if {[llength $macros] != 9} {
        flaw "[llength $macros] macros, 9 expected"
    }

    set channels {}
    set soft {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            lappend soft [$blockage getBBox]
        }
    }

    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        set status [$inst getPlacementStatus]
        if {$status in {NONE UNPLACED}} {
            flaw "$name not placed"
            continue
        }
        if {$status ne "FIRM"} {
            flaw "$name is $status, not FIXED"
        }

        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            flaw "$name not inside the core"
        }
        set gaps [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
            [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]]
        if {[tcl::mathfunc::min {*}[lmap gap $gaps {expr {abs($gap)}}]] > $flush} {
            flaw "$name not flush with a core edge"
        }

        # pin edge from the signal pins as placed, so the orientation is taken into account
        set sides {}
        set layers {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$iterm getBBox]
            if {[$pin xMin] == [$box xMin]} {
                dict incr sides west
            } elseif {[$pin xMax] == [$box xMax]} {
                dict incr sides east
            } else {
                dict incr sides other
            }
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    dict incr layers [[$shape getTechLayer] getName]
                }
            }
        }
        if {[dict keys $layers] ne "M4"} {
            flaw "$name has pins on [join [dict keys $layers] { and }]"
        }
        if {[llength [dict keys $sides]] != 1 || [dict keys $sides] eq "other"} {
            flaw "$name pins not on one vertical edge"
            continue
        }
        set side [dict keys $sides]

        # the pin edge must not face the die edge nearest to the macro
        set distances [dict create \
            west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
            south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
        set nearest [tcl::mathfunc::min {*}[dict values $distances]]
        if {[dict get $distances $side] - $nearest <= $flush} {
            flaw "$name pins face the $side die edge"
        }

        # clear channel on the pin side, up to the next macro or the core edge
        if {$side eq "east"} {
            set edge [$box xMax]
            set channel [expr {[$core xMax] - $edge}]
        } else {
            set edge [$box xMin]
            set channel [expr {$edge - [$core xMin]}]
        }
        foreach other $macros {
            set obox [$other getBBox]
            if {$other eq $inst || [$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} {
                continue
            }
            if {$side eq "east" && [$obox xMax] > $edge} {
                set channel [expr {min($channel, [$obox xMin] - $edge)}]
            } elseif {$side eq "west" && [$obox xMin] < $edge} {
                set channel [expr {min($channel, $edge - [$obox xMax])}]
            }
        }
        if {$channel < $channel_min} {
            flaw "$name channel [um $channel] um on its $side pin edge"
        }
        set covered 0
        foreach blockage $soft {
            set touches [expr {$side eq "east" ? abs([$blockage xMin] - $edge) <= $flush && [$blockage xMax] > $edge
                                               : abs([$blockage xMax] - $edge) <= $flush && [$blockage xMin] < $edge}]
            if {$touches && [$blockage yMin] <= [$box yMin] + $flush && [$blockage yMax] >= [$box yMax] - $flush} {
                set covered 1
            }
        }
        if {!$covered} {
            flaw "$name has no soft blockage along its $side pin edge"
        }
        lappend channels $channel
    }
    format "9 macros FIXED on core edges, pins on M4 facing the core, channels %s um and more with soft blockages" \
        [um [tcl::mathfunc::min {*}$channels]]
}

# pins
item pins {
    set top [[$tech findLayer M7] getRoutingLevel]
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set ports 0
    set buses {}
    set along_edge {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        incr ports
        set boxes {}
        foreach bpin [$bterm getBPins] {
            if {[$bpin getPlacementStatus] ni {NONE UNPLACED}} {
                lappend boxes {*}[$bpin getBoxes]
            }
        }
        if {![llength $boxes]} {
            flaw "$name not placed"
            continue
        }
        switch -glob $name {
            s_hdr_* { set want west }
            m_bl_* - m_el_* { set want east }
            reg_* { set want north }
            pix_clk - pix_rst_n - scan_* { set want south }
            default {
                flaw "$name has no edge assigned"
                continue
            }
        }
        foreach box $boxes {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top} {
                flaw "$name on [$layer getName]"
            }
            set sides {}
            if {[$box xMin] == [$die xMin]} { lappend sides west }
            if {[$box xMax] == [$die xMax]} { lappend sides east }
            if {[$box yMin] == [$die yMin]} { lappend sides south }
            if {[$box yMax] == [$die yMax]} { lappend sides north }
            if {$want ni $sides} {
                flaw "$name on the [expr {[llength $sides] ? [join $sides { and }] : {inner}}] edge, not $want"
            }
            set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
            dict lappend along_edge [list $want [$layer getName]] \
                [list [expr {$want in {west east} ? $centre_y : $centre_x}] $name]
        }
        if {$name in {pix_clk pix_rst_n} && abs($centre_x - $middle) > 0.1 * [$die dx]} {
            flaw "$name [um [expr {round($centre_x - $middle)}]] um from the middle of the south edge"
        }
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
            dict lappend buses $bus [list $bit [expr {$want in {west east} ? $centre_y : $centre_x}]]
        }
    }
    if {!$ports} {
        error "no signal ports found"
    }

    # pin pitch, at least two tracks of the pin layer between neighbours on an edge
    set pitches {}
    dict for {key pins} $along_edge {
        lassign $key side layer_name
        set least [expr {2 * [[$tech findLayer $layer_name] getPitch]}]
        set pins [lsort -real -index 0 $pins]
        set closest {}
        foreach previous [lrange $pins 0 end-1] next [lrange $pins 1 end] {
            set gap [expr {[lindex $next 0] - [lindex $previous 0]}]
            if {$gap < $least} {
                flaw "[lindex $previous 1] and [lindex $next 1] [um $gap] um apart on the $side edge, below [um $least] um"
            }
            if {$closest eq "" || $gap < $closest} {
                set closest $gap
            }
        }
        if {$closest ne ""} {
            lappend pitches "$side [um $closest]"
        }
    }

    # either direction along the edge, as long as it is monotonic
    dict for {bus bits} $buses {
        set along [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
        set rising [lsort -real -increasing $along]
        set falling [lsort -real -decreasing $along]
        if {($along ne $rising && $along ne $falling) || [llength [lsort -unique -real $along]] != [llength $along]} {
            flaw "$bus not in bit order"
        }
    }
    format "%d ports on their edges at M7 or below, %d buses in bit order, closest pins (um) %s" $ports [dict size $buses] \
        [join $pitches {, }]
}

# chains
# Drivers are followed back through buffers and inverters. A clock is followed through clock
# gates as well, from GCLK to CLK.
proc driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return [list none {}]
}

proc origin {net {through_gates 0}} {
    set key "$net $through_gates"
    if {[info exists ::origins($key)]} {
        return $::origins($key)
    }
    set result "nothing"
    for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
        lassign [driver $net] kind what
        if {$kind eq "port"} {
            set result [list port $what]
            break
        }
        if {$kind eq "none"} {
            break
        }
        set inst [$what getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB\d|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {$through_gates && [string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            set result [list pin $inst [[$what getMTerm] getName]]
            break
        }
    }
    set ::origins($key) $result
    return $result
}

proc describe {origin} {
    lassign $origin kind what pin
    switch $kind {
        port { return "port $what" }
        pin { return "[$what getName]/$pin" }
        default { return "nothing" }
    }
}

# the register that a clone copies, so that a clone fed by another clone still reads as its original
proc original_of {origin} {
    lassign $origin kind what pin
    if {$kind ne "pin"} {
        return $origin
    }
    set name [$what getName]
    regexp {^(.*)_clone\d+(\$.*)?$} $name -> stem suffix
    if {[info exists stem]} {
        set name $stem$suffix
    }
    return [list pin $name $pin]
}

item chains {
    set chains 8
    set flops {}
    set plain 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
            continue
        }
        if {[string match SDFH* [$master getName]]} {
            lappend flops $inst
        } else {
            incr plain
        }
    }
    if {![llength $flops] && !$plain} {
        error "no flops found"
    }
    if {$plain} {
        flaw "[flop_count $plain] without scan"
    }

    # A register clone takes its original's scan input as well as its data, so it shifts the same bit
    # and stays off the chain.
    set names [dict create]
    foreach inst $flops {
        dict set names [$inst getName] $inst
    }
    set chained {}
    set clones 0
    foreach inst $flops {
        if {[regexp {^(.*)_clone\d+(\$.*)?$} [$inst getName] -> stem suffix] && [dict exists $names $stem$suffix]} {
            set original [dict get $names $stem$suffix]
            if {[original_of [origin [[$inst findITerm SI] getNet]]] ne [original_of [origin [[$original findITerm SI] getNet]]]} {
                flaw "clone [$inst getName] does not share its original's scan input"
            }
            incr clones
        } else {
            lappend chained $inst
        }
    }

    set next [dict create]
    set foreign 0
    set unenabled 0
    foreach inst $chained {
        set from [origin [[$inst findITerm SI] getNet]]
        lassign $from kind what pin
        if {$kind eq "pin" && [string match SDFH* [[$what getMaster] getName]] && $pin eq "QN"} {
            dict lappend next [$what getName] $inst
        } elseif {$kind eq "port" && [string match {scan_in\[*\]} $what]} {
            dict lappend next $what $inst
        } else {
            incr foreign
            if {$foreign == 1} {
                flaw "SI of [$inst getName] driven by [describe $from]"
            }
        }
        if {[origin [[$inst findITerm SE] getNet]] ne "port scan_en"} {
            incr unenabled
        }
    }
    if {$foreign > 1} {
        flaw "[expr {$foreign - 1}] more scan inputs driven by no chain"
    }
    if {$unenabled} {
        flaw "[flop_count $unenabled] with SE not on scan_en"
    }

    set on_chain [dict create]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            flaw "chain $chain has no scan_in or scan_out port"
            continue
        }
        set clock [expr {$chain < 7 ? "pix_clk" : "reg_clk"}]
        set at "scan_in\[$chain\]"
        set count 0
        set wrong_clock 0
        while {[dict exists $next $at]} {
            set following [dict get $next $at]
            if {[llength $following] > 1} {
                flaw "chain $chain forks after $at"
            }
            set inst [lindex $following 0]
            set name [$inst getName]
            if {[dict exists $on_chain $name]} {
                flaw "chain $chain meets $name again, which is on chain [dict get $on_chain $name]"
                break
            }
            dict set on_chain $name $chain
            if {[origin [[$inst findITerm CLK] getNet] 1] ne "port $clock"} {
                incr wrong_clock
            }
            set at $name
            incr count
        }
        if {$wrong_clock} {
            flaw "chain $chain has [flop_count $wrong_clock] not on $clock"
        }
        lassign [origin [$scan_out getNet]] kind what pin
        set tail [expr {$kind eq "pin" && $pin eq "QN" ? [$what getName] : ""}]
        if {$tail eq "" || $tail ne $at} {
            flaw "chain $chain stops at $at after [flop_count $count], scan_out\[$chain\] driven by [describe [origin [$scan_out getNet]]]"
        }
        lappend lengths $count
    }
    if {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
        flaw "more than $chains scan inputs"
    }
    set off [expr {[llength $chained] - [dict size $on_chain]}]
    if {$off} {
        flaw "[flop_count $off] on no chain"
    }
    format "%d chains from scan_in to scan_out, %s flops, %d on pix_clk and %d on reg_clk, %d register clones beside their originals" $chains \
        [join $lengths +] [tcl::mathop::+ {*}[lrange $lengths 0 6]] [lindex $lengths 7] $clones
}

# routing layers
# The limits come from what read_design set, not from this file, so a change in flow/setup.tcl
# shows here. M8 and M9 may carry only the supply nets.
# threshold voltage
# Fill, decap and taps are physical cells only, so they are not counted.
item slvt {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    if {!$cells} {
        error "no standard cells"
    }
    set percent [expr {100.0 * $slvt / $cells}]
    if {$percent > 25} {
        flaw [format "%d of %d cells (%.1f%%) are SLVT, above 25%%" $slvt $cells $percent]
    }
    format "%d of %d cells (%.2f%%) are SLVT, at most 25%%" $slvt $cells $percent
}

item routing {
    if {![llength [$block getTrackGrids]]} {
        error "no routing tracks, so the flow's layer range was not applied"
    }
    set top [[$tech findLayer M7] getRoutingLevel]
    set signal_top [$block getMaxRoutingLayer]
    set clock_top [$block getMaxLayerForClock]
    if {$signal_top != $top} {
        flaw "signal routing ends at [[$tech findRoutingLayer $signal_top] getName], not M7"
    }
    if {$clock_top > $top} {
        flaw "clock routing up to [[$tech findRoutingLayer $clock_top] getName]"
    }

    set upper [list [$tech findLayer M8] [$tech findLayer M9]]
    if {"NULL" in $upper} {
        error "no M8 or M9 in the technology"
    }
    set supply 0
    set offenders {}
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set power [expr {[$net getSigType] in {POWER GROUND}}]
        set layers {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                lappend layers [$sbox getTechLayer]
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set walk [odb::dbWirePathItr]
            $walk begin $wire
            while {[$walk getNextPath $path]} {
                lappend layers [$path cget -layer]
                while {[$walk getNextShape $shape]} {
                    lappend layers [$shape cget -layer]
                }
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend layers [$box getTechLayer]
                }
            }
        }
        set high [llength [lmap layer $layers {expr {$layer in $upper ? 1 : [continue]}}]]
        if {$power} {
            incr supply $high
        } elseif {$high} {
            lappend offenders [$net getName]
        }
    }
    if {[llength $offenders]} {
        flaw "[llength $offenders] signal nets on M8 or M9 ([lindex $offenders 0] first)"
    }
    format "signals M%d-M7, clocks M%d-M%d, %d supply shapes and no signal on M8 and M9" \
        [$block getMinRoutingLayer] [$block getMinLayerForClock] $clock_top $supply
}

# hold buffers: every instance that repair_timing -hold inserted (it names each hold<N>), which must be
# a buffer or a hold delay cell. The count is a goal of the release (HOLD_BUFFERS_MAX in
# flow/config.mk, with its derivation).
item hold_buffers {
    set limit [setting HOLD_BUFFERS_MAX]
    set count 0
    set area 0.0
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} {
            continue
        }
        set master [$inst getMaster]
        if {![regexp {^(BUFx|HB)} [$master getName]]} {
            flaw "[$inst getName] is a [$master getName], not a buffer"
        }
        incr count
        dict incr cells [$master getName]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    if {$count > $limit} {
        flaw "$count hold buffers, above $limit"
    }
    set kinds [join [lmap {name number} $cells {string cat "$number $name"}] {, }]
    format "%d hold buffers (%.1f um2%s), at most %d" $count $area [expr {$count ? ": $kinds" : ""}] $limit
}

finish
