source [file dirname [info script]]/open.tcl
read_db $results/6_global.odb

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
file mkdir $results/reports

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc ensure_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set name "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# clock tree of a flop: follow its clock net back through clock gates to a root mux
proc clock_tree {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$net eq "NULL"} break
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        if {[regexp {u_mux_(core|div2|div4)\.u_out$} [$source getName] -> tree]} {
            return $tree
        }
        if {[string match ICG* [[$source getMaster] getName]]} {
            set net [[$source findITerm CLK] getNet]
        } else {
            break
        }
    }
    error "scan stitch: [$inst getName] is clocked by no root mux"
}

# flops by tree
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend flops [clock_tree $inst] $inst
}
set total 0
dict for {tree members} $flops {
    incr total [llength $members]
}

# a flop whose output feeds exactly one D pin in the same tree keeps that flop next in its chain.
# a synchronizer's first stage then always shifts into its second stage and never ends a chain.
set follower {}
set tree_of {}
dict for {tree members} $flops {
    foreach inst $members {
        dict set tree_of $inst $tree
    }
}
set led {}
dict for {tree members} $flops {
    foreach inst $members {
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        set next [$load getInst]
        if {[[$load getMTerm] getName] ne "D" || ![dict exists $tree_of $next]} continue
        if {[dict get $tree_of $next] ne $tree || $next eq $inst} continue
        dict set follower $inst $next
        dict set led $next 1
    }
}

# chains for each tree, in proportion to its flops
set trees [lsort [dict keys $flops]]
set counts {}
set left $scan_chains
foreach tree $trees {
    dict set counts $tree 1
    incr left -1
}
while {$left > 0} {
    set best ""
    foreach tree $trees {
        set share [expr {double([llength [dict get $flops $tree]]) / [dict get $counts $tree]}]
        if {$best eq "" || $share > $best_share} {
            set best $tree
            set best_share $share
        }
    }
    dict incr counts $best
    incr left -1
}

# serpentine order over horizontal strips, strings of followers kept whole
set chain 0
set report {}
foreach tree $trees {
    set heads {}
    foreach inst [dict get $flops $tree] {
        if {[dict exists $led $inst]} continue
        set location [$inst getLocation]
        set x [expr {double([lindex $location 0]) / $micron}]
        set strip [expr {int(double([lindex $location 1]) / $micron / $scan_strip)}]
        set key [expr {$strip % 2 ? -$x : $x}]
        lappend heads [list $strip $key $inst]
    }
    set order {}
    foreach head [lsort -integer -index 0 [lsort -real -index 1 $heads]] {
        set inst [lindex $head 2]
        while 1 {
            lappend order $inst
            if {![dict exists $follower $inst]} break
            set inst [dict get $follower $inst]
        }
    }

    set pieces [dict get $counts $tree]
    set size [expr {double([llength $order]) / $pieces}]
    set start 0
    for {set piece 1} {$piece <= $pieces} {incr piece} {
        set stop [expr {$piece == $pieces ? [llength $order] : int(round($piece * $size))}]
        while {$stop < [llength $order] && [dict exists $follower [lindex $order [expr {$stop - 1}]]]} {
            incr stop
        }
        set members [lrange $order $start [expr {$stop - 1}]]
        set start $stop

        # scan_in to the first flop, each output to the next scan input, the last to scan_out
        set port_in [$block findBTerm "scan_in\[$chain\]"]
        set port_out [$block findBTerm "scan_out\[$chain\]"]
        if {$port_in eq "NULL" || $port_out eq "NULL"} {
            error "scan stitch: no port for chain $chain"
        }
        set net [$port_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $port_in connect $net
        }
        foreach inst $members {
            [$inst findITerm SI] connect $net
            set net [ensure_net [$inst findITerm QN]]
        }
        set old [$port_out getNet]
        $port_out disconnect
        $port_out connect $net
        if {$old ne "NULL" && ![llength [$old getBTerms]]} {
            set loads 0
            foreach iterm [$old getITerms] {
                if {[$iterm getIoType] eq "INPUT"} { incr loads }
            }
            if {!$loads} {
                set tie [driver_of $old]
                odb::dbNet_destroy $old
                if {$tie ne "NULL"} {
                    odb::dbInst_destroy [$tie getInst]
                }
            }
        }
        lappend report [format "chain %2d  tree %-4s  flops %5d  first %s  last %s" $chain $tree \
            [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
        incr chain
    }
}
set channel [open $results/reports/scan_chains.txt w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
puts "scan stitch: $total flops in $chain chains"

write_db $results/7_stitch.odb
write_def $results/7_stitch.def
