set limit 24

proc fail {text} {
    puts "fanout: $text"
    exit 1
}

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

# Synchronizer stages are left out: a copy of a last stage could resolve a metastable first stage
# differently from the original. The reset synchronizer's tree is built by repair_design instead.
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

# sinks are pins of cells other than buffers and inverters, and output ports
proc sinks {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![is_repeater $inst]} {
            incr count
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                incr count [sinks [$output getNet]]
            }
        }
    }
    return $count
}

# database
if {![info exists ::env(DB)] || ![file isfile $::env(DB)]} {
    fail "no database, set DB to a placed odb"
}
if {[catch {read_db $::env(DB)} message]} {
    fail "can't read $::env(DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no block in $::env(DB)"
}

# Registers of the predictors, and those that drive the predictors' inputs through buffers and
# inverters. Scan inputs and enables are not predictor inputs.
set status [catch {
    set registers [dict create]
    foreach inst [$block getInsts] {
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

    set counts {}
    set skipped {}
    dict for {name inst} $registers {
        set qn [$inst findITerm QN]
        if {$qn eq "NULL" || [$qn getNet] eq "NULL"} {
            error "$name has no connected QN"
        }
        set count [sinks [$qn getNet]]
        if {[synchronizer_stage $inst]} {
            lappend skipped [list $name $count]
        } else {
            lappend counts [list $name $count]
        }
    }
} message]
if {$status} {
    fail "error: $message"
}

# report
set counts [lsort -integer -decreasing -index 1 $counts]
set over [lmap entry $counts {expr {[lindex $entry 1] > $limit ? $entry : [continue]}}]
foreach entry $skipped {
    puts "skipped: [lindex $entry 1] sinks at [string map {\\ {}} [lindex $entry 0]] (synchronizer stage)"
}
foreach entry $over {
    puts "over: [lindex $entry 1] sinks at [string map {\\ {}} [lindex $entry 0]]"
}
if {[llength $counts]} {
    lassign [lindex $counts 0] name count
    puts "fanout: largest $count sinks at [string map {\\ {}} $name]"
} else {
    puts "fanout: no predictor registers found"
}
puts "fanout: [llength $counts] registers checked, [llength $over] over $limit"
exit [expr {[llength $over] > 0 || ![llength $counts]}]
