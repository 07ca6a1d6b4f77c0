set platform $env(PLATFORM_DIR)
source $env(FLOW_SETTINGS)
set_thread_count $threads

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$bank_master.lef
read_lef $platform/lef/$queue_master.lef
foreach lib $env(SKEW_LIBS) {
    read_liberty $lib
}
read_def $env(SKEW_DEF)

# the constraints propagate every clock once the tree flag is set, also on a layout without trees
set ::clock_tree_built 1
read_sdc $env(SKEW_SDC)
set_propagated_clock [all_clocks]

if {[info exists env(SKEW_SPEF)] && $env(SKEW_SPEF) ne ""} {
    read_spef $env(SKEW_SPEF)
    puts "clock_skew parasitics spef"
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer $cts_wire_layer
    estimate_parasitics -placement
    puts "clock_skew parasitics placement"
}

set clocks {clk_core clk_div2 clk_div4}
foreach clock $clocks {
    if {[llength [get_clocks -quiet $clock]] != 1} {
        error "clock $clock is not defined"
    }
}

# register clock pins by clock
# A divider flop starts a divided clock rather than ending a tree, so the registers in the fan-in of a
# generated clock's source pin are left out of the sinks and reported on their own lines.
set generators {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
        continue
    }
    foreach source [get_property $clock sources] {
        foreach start [get_fanin -to $source -startpoints_only -flat] {
            dict set generators [get_full_name $start] [get_name $clock]
        }
    }
}
foreach clock $clocks {
    set sinks($clock) {}
    set sources($clock) {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        set instance [regsub {/[^/]*$} $name ""]
        set arrival($name) [get_property $pin arrival_max_rise]
        set domain($name) $clock
        lappend clock_pins($instance) $name
        if {[dict exists $generators $name]} {
            lappend sources($clock) $name
        } else {
            lappend sinks($clock) $name
        }
    }
}

proc spread {names} {
    set early [lindex $names 0]
    set late $early
    set total 0.0
    foreach name $names {
        if {$::arrival($name) < $::arrival($early)} {
            set early $name
        }
        if {$::arrival($name) > $::arrival($late)} {
            set late $name
        }
        set total [expr {$total + $::arrival($name)}]
    }
    list $early $late [expr {$total / [llength $names]}]
}

foreach clock $clocks {
    if {![llength $sinks($clock)]} {
        puts "clock_skew clock $clock sinks 0"
        continue
    }
    lassign [spread $sinks($clock)] early late mean
    puts [format "clock_skew clock %s sinks %d min %.1f mean %.1f max %.1f skew %.1f earliest %s latest %s" \
        $clock [llength $sinks($clock)] $arrival($early) $mean $arrival($late) \
        [expr {$arrival($late) - $arrival($early)}] $early $late]
    foreach name $sources($clock) {
        puts [format "clock_skew generator %s %s %s %.1f" $clock [dict get $generators $name] $name $arrival($name)]
    }
}

# crossing pairs
# Pairs are taken from the fan-in of each data pin, which stops at the constants of the constraints as
# timing paths do, because an enumeration of paths per endpoint is cut off at its path count.
proc crossings {launch capture} {
    set skews {}
    set captures {}
    foreach data [all_registers -clock $capture -data_pins] {
        set instance [regsub {/[^/]*$} [get_full_name $data] ""]
        set ends {}
        foreach pin $::clock_pins($instance) {
            if {$::domain($pin) eq $capture} {
                lappend ends $pin
            }
        }
        foreach start [get_fanin -to $data -startpoints_only -flat] {
            set name [get_full_name $start]
            if {![info exists ::domain($name)] || $::domain($name) ne $launch} {
                continue
            }
            foreach end $ends {
                dict set skews "$name $end" [expr {$::arrival($end) - $::arrival($name)}]
                dict set captures $end 1
            }
        }
    }
    list $skews [dict size $captures]
}

foreach divided {clk_div2 clk_div4} {
    foreach {launch capture} [list clk_core $divided $divided clk_core] {
        lassign [crossings $launch $capture] skews captures
        if {![dict size $skews]} {
            puts "clock_skew crossing $launch $capture pairs 0"
            continue
        }
        set ordered [lsort -real -stride 2 -index 1 $skews]
        lassign [lrange $ordered 0 1] low_pair low
        lassign [lrange $ordered end-1 end] high_pair high
        puts [format "clock_skew crossing %s %s pairs %d captures %d min %.1f max %.1f at_min %s at_max %s" \
            $launch $capture [dict size $skews] $captures $low $high [join $low_pair ,] [join $high_pair ,]]
    }
}
puts "clock_skew done"
