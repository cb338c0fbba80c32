# deliberate test fault: the clones of the most cloned predictor register are merged back into it, so that it drives all of their sinks again
set source [expr {[info exists ::env(DB)] ? $::env(DB) : "build/jorhat_fre/clone.odb"}]
set target [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/faults/fanout.odb"}]
read_db $source

set block [ord::get_db_block]

# a clone carries its original's name with _clone and a number
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regsub {_clone\d+} [$inst getName] {} name]} {
        dict lappend groups $name $inst
    }
}
set largest {}
dict for {name clones} $groups {
    if {[llength $clones] > [llength $largest]} {
        set largest $clones
        set original [$block findInst $name]
    }
}
if {![llength $largest] || $original eq "NULL"} {
    error "no cloned register in $source"
}
set output [[$original findITerm QN] getNet]

# every load of a clone moves to the original's output, which has the same value
foreach clone $largest {
    set net [[$clone findITerm QN] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    odb::dbInst_destroy $clone
    odb::dbNet_destroy $net
}

puts "merged [llength $largest] clones into [$original getName]"
file mkdir [file dirname $target]
write_db $target
