source [file dirname [info script]]/open.tcl
read_db $results/8_placed.odb
read_sdc $env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $results/reports
set block [ord::get_db_block]

# tree roots
set root_nets {}
foreach mux {u_mux_core u_mux_div2 u_mux_div4} {
    set output [get_pins -hierarchical *u_clkgen?${mux}?u_out/Y]
    lappend root_nets [get_full_name [get_nets -of_objects $output]]
}
set core_root [$block findNet [lindex $root_nets 0]]

# The macro clock pins are taken off before the tree is built and hung on the register tree after it,
# because the tree builder otherwise gives the macros a tree of their own that arrives well before the flops.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [list $bank_master $queue_master]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
            lappend macro_clocks $iterm
            $iterm disconnect
        }
    }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# divider flops, found as the registers behind the divided clock muxes
set divider_flops {}
foreach mux {u_mux_div2 u_mux_div4} {
    set mux_cell [get_cells -hierarchical *u_clkgen?${mux}?u_out]
    foreach pin [get_pins -of_objects $mux_cell -filter "direction == input"] {
        foreach cell [get_fanin -to $pin -startpoints_only -only_cells -flat] {
            if {[get_full_name $cell] ne "" && [get_property [get_lib_cells -of_objects $cell] is_sequential]} {
                lappend divider_flops [$block findInst [get_full_name $cell]]
            }
        }
    }
}
if {[llength $divider_flops] != 2} {
    error "clock tree: expected two divider flops, found [llength $divider_flops]"
}

# The clock cells that the tree cannot size are set to fast cells, because every picosecond in
# front of a divided tree is a picosecond of skew against the core tree at the crossings. Of the
# clock gates, only those of the gate wrapper (gearbox beats and entries) stand there, and the gates
# that synthesis infers keep their cell.
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [string match $cts_fast_gates [$inst getName]]} {
        $inst swapMaster [$db findMaster $cts_gate_master]
    } elseif {[string match *u_clkgen?u_mux_*?u_out [$inst getName]]} {
        $inst swapMaster [$db findMaster $cts_mux_master]
    }
}
foreach inst $divider_flops {
    $inst swapMaster [$db findMaster $cts_divider_master]
    puts "divider [$inst getName] as $cts_divider_master"
}

# scan_clk is no clock in mode func, so placement gives its pin the port buffer of a data input, and
# in mode shift that buffer drives the root muxes' scan inputs from the south pins, about 85 um away
# up the gap, with no tree in between. It is set to the root buffer of the trees, so that the edge
# at the muxes keeps to the 80 ps clock-path limit of mode shift at the slow corner, and kept from
# sizing, since the repairs of mode func see no path through it and size it down to the smallest
# buffer with the cells of paths that meet.
set scan_nets {}
foreach mux {u_mux_core u_mux_div2 u_mux_div4} {
    set scan_input [get_pins -hierarchical *u_clkgen?${mux}?u_out/B1]
    lappend scan_nets [get_full_name [get_nets -of_objects $scan_input]]
}
if {[llength [lsort -unique $scan_nets]] != 1} {
    error "clock tree: the root muxes' scan inputs are on [llength [lsort -unique $scan_nets]] nets, not one"
}
set scan_driver [[$block findNet [lindex $scan_nets 0]] getFirstOutput]
if {$scan_driver eq "NULL"} {
    error "clock tree: the root muxes' scan input net has no driver"
}
set scan_buffer [$scan_driver getInst]
set scan_buffer_input ""
foreach term [$scan_buffer getITerms] {
    if {[$term isInputSignal]} {
        set scan_buffer_input [$term getNet]
    }
}
set scan_buffer_ports {}
if {$scan_buffer_input ne ""} {
    set scan_buffer_ports [lmap bterm [$scan_buffer_input getBTerms] {$bterm getName}]
}
if {![string match BUF* [[$scan_buffer getMaster] getName]] || $scan_buffer_ports ne {scan_clk}} {
    error "clock tree: the root muxes' scan input is driven by [$scan_buffer getName], not by the scan_clk port buffer"
}
puts "scan_clk port buffer [$scan_buffer getName] from [[$scan_buffer getMaster] getName] to $cts_root_buffer"
$scan_buffer swapMaster [$db findMaster $cts_root_buffer]
set_dont_touch [get_cells [$scan_buffer getName]]

# The root muxes, their select inverters and the divider flops are placed together at the top of
# the clock gap between the south bank pairs, where the clock pins enter. The dividers load the core
# root, so a long wire there delays the core and the divided trees alike, and the select inverter
# placed by the scan_mode pin drove a wire across half the die whose slow edge broke the slew limit
# at the mux.
set south_banks {}
set gap_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] > [[$block getCoreArea] yCenter]} {
        continue
    }
    lappend south_banks [list [$box xMin] [$box xMax]]
    set gap_top [expr {max($gap_top, [$box yMax])}]
}
set south_banks [lsort -integer -index 0 $south_banks]
if {[llength $south_banks] != 4} {
    error "clock tree: expected four south banks, found [llength $south_banks]"
}
set gap_left [lindex $south_banks 1 1]
set gap_right [lindex $south_banks 2 0]
set micron [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_x [expr {($gap_left + $gap_right) / 2}]
set root_y [expr {$gap_top + round($macro_halo * $micron) + $row_height}]
puts [format "clock root cells at (%.3f, %.3f) um, above the gap from %.3f to %.3f um" \
    [expr {double($root_x) / $micron}] [expr {double($root_y) / $micron}] \
    [expr {double($gap_left) / $micron}] [expr {double($gap_right) / $micron}]]
set clock_cells {}
foreach mux {u_mux_core u_mux_div2 u_mux_div4} {
    foreach part {u_out u_select_inv} {
        lappend clock_cells [$block findInst [get_full_name [get_cells -hierarchical *u_clkgen?${mux}?${part}]]]
    }
}
set row 0
foreach inst [concat $clock_cells $divider_flops] {
    $inst setLocation $root_x [expr {$root_y + $row * $row_height}]
    incr row
}
detailed_placement

# The tree builder otherwise moves the core root mux towards the middle of its sinks, 40 um away
# from the dividers that hang on its output.
foreach inst [concat $clock_cells $divider_flops] {
    $inst setPlacementStatus FIRM
}

# The trees are traced from the clocks of the constraints, so that the branches behind the clock gates
# are balanced against the rest of each tree and the divided trees against the core tree.
build_clock_trees $cts_max_skew -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
estimate_parasitics -placement

# A leaf behind a clock gate clocks only while its gate is open, so a macro hung there would miss
# its reads and writes. The walk from a leaf towards the root passes only tree buffers and inverters.
proc behind_gate {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return 0
        }
        set input NULL
        foreach term [[$driver getInst] getITerms] {
            if {[$term isInputSignal]} {
                set input [$term getNet]
            }
        }
        if {$input eq "NULL"} {
            return 0
        }
        set net $input
    }
    error "clock tree: no root found within 32 levels above [$net getName]"
}

# macro clocks onto the nearest buffered leaf of the core tree that no clock gate stands in front of
set leaf_pins {}
set gated_leaves 0
foreach pin [all_registers -clock clk_core -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    if {![string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
        continue
    }
    if {[behind_gate $net]} {
        incr gated_leaves
        continue
    }
    lappend leaf_pins $iterm
}
puts "leaf pins for the macro clocks: [llength $leaf_pins], and $gated_leaves behind clock gates left out"
if {![llength $leaf_pins]} {
    error "clock tree: no ungated leaf of clk_core for the macro clocks"
}
foreach iterm $macro_clocks {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance inf
    foreach leaf $leaf_pins {
        lassign [$leaf getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    # A macro clock pin loads a leaf buffer like a dozen registers and arrived 30 to 60 ps after
    # them, and hung bare on the level above it slowed that level's other leaves, so it gets a leaf
    # buffer of its own on the net that drives the nearest leaf buffer.
    set leaf_buffer [[[$best getNet] getFirstOutput] getInst]
    set parent ""
    foreach term [$leaf_buffer getITerms] {
        if {[$term isInputSignal]} {
            set parent [$term getNet]
        }
    }
    $iterm connect $parent
    lassign [$iterm getAvgXY] found pin_x pin_y
    insert_buffer -buffer_cell $cts_macro_buffer -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
        -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]] -buffer_name macro_clock -net_name macro_clock
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$parent getName], the input of [$leaf_buffer getName], [expr {$best_distance / 1000.0}] um from [[$best getInst] getName]"
}

# The divider flops are moved from their leaf to the core root, so that the divided trees start
# as early as the clock allows and can be balanced against the core tree at the crossings.
if {$cts_dividers_on_root} {
    foreach inst $divider_flops {
        set clock_pin [$inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $core_root
        puts "divider [$inst getName] on [$core_root getName]"
    }
}

# The gearbox and control-port registers on the core tree are delayed towards the divided tree that
# they pass data to or from, because the divided trees start behind a divider and a mux and reach
# their registers later than the core tree does. Each leaf net gets one buffer in front of its
# crossing registers that arrive too early, and this is repeated while any of them is still early.
estimate_parasitics -placement
set crossing_pins {}
foreach divided {clk_div2 clk_div4} {
    set divided_pins [all_registers -clock $divided -clock_pins]
    set arrivals [lmap pin $divided_pins {get_property $pin arrival_max_rise}]
    set divided_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set earliest [expr {$divided_mean - $cts_crossing_skew}]
    set divided_data [get_pins -of_objects [all_registers -clock $divided] -filter "direction == input"]
    set divided_outputs [get_pins -of_objects [all_registers -clock $divided] -filter "direction == output"]
    set core_pins {}
    foreach pin [get_fanin -to $divided_data -startpoints_only -flat] {
        lappend core_pins $pin
    }
    foreach pin [get_fanout -from $divided_outputs -endpoints_only -flat] {
        set cell [get_cells -of_objects $pin]
        foreach clock_name [concat CLK $macro_clock_pins] {
            set clock_pin [get_pins -quiet [get_full_name $cell]/$clock_name]
            if {[llength $clock_pin]} {
                lappend core_pins $clock_pin
            }
        }
    }
    foreach pin $core_pins {
        set name [get_full_name $pin]
        if {[lindex [split $name /] end] in [concat CLK $macro_clock_pins] && ![dict exists $crossing_pins $name]} {
            dict set crossing_pins $name $earliest
        }
    }
    puts "crossing registers with $divided (mean arrival [format %.1f $divided_mean] ps): [dict size $crossing_pins] so far"
}
set core_registers [dict create]
foreach pin [all_registers -clock clk_core -clock_pins] {
    dict set core_registers [get_full_name $pin] 1
}
set crossing_pins [dict filter $crossing_pins script {name earliest} {dict exists $core_registers $name}]
puts "core registers at the crossings: [dict size $crossing_pins]"
set skew_buffers 0
for {set round 1} {$round <= $cts_crossing_rounds} {incr round} {
    set early_by_net [dict create]
    dict for {name earliest} $crossing_pins {
        set pin [get_pins $name]
        if {[get_property $pin arrival_max_rise] < $earliest} {
            dict lappend early_by_net [get_full_name [get_nets -of_objects $pin]] $name
        }
    }
    if {![dict size $early_by_net]} {
        break
    }
    dict for {net names} $early_by_net {
        insert_buffer -buffer_cell $cts_skew_buffer -load_pins [get_pins $names] \
            -buffer_name crossing_delay -net_name crossing_clock
        incr skew_buffers
    }
    detailed_placement
    estimate_parasitics -placement
    puts "crossing round $round: [dict size $early_by_net] leaf nets delayed"
}
puts "crossing delay buffers: $skew_buffers"

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $env(SDC)
estimate_parasitics -placement

# tree as built
report_clock_latency -digits 1 > $results/reports/cts_latency_built.rpt
report_wns > $results/reports/cts_summary_built.rpt
report_tns >> $results/reports/cts_summary_built.rpt
report_worst_slack -min >> $results/reports/cts_summary_built.rpt

# repair at the slow corner
repair_timing -setup -setup_margin $cts_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# insertion delay and skew by domain
set clocks {clk_core clk_div2 clk_div4}
set report [open $results/reports/cts_clocks.rpt w]
puts $report [format "%-10s %8s %8s %8s %8s %8s" clock sinks min mean max spread]
# the divider flops clock only their muxes, so they are left out of their domain's spread
set divider_pins [lmap inst $divider_flops {get_full_name [get_pins [$inst getName]/CLK]}]
foreach clock $clocks {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_full_name $pin] ni $divider_pins} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $report [format "%-10s %8d %8.1f %8.1f %8.1f %8.1f" $clock [llength $arrivals] \
        [lindex $arrivals 0] $mean [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

# Skew between domains is the late clock arrival at the capturing register less that at the launching
# one, over every path between the two clocks, which covers the gearbox and control-port registers.
puts $report ""
puts $report [format "%-10s %-10s %8s %10s %10s %10s" launch capture paths "min skew" "max skew" launchers]
foreach divided {clk_div2 clk_div4} {
    foreach {launch capture} [list clk_core $divided $divided clk_core] {
        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        set skews {}
        set launchers {}
        foreach end $ends {
            set launch_pin [get_pins -quiet [file dirname [get_full_name [get_property $end startpoint]]]/CLK]
            set capture_pin [get_property $end endpoint_clock_pin]
            if {$launch_pin eq "" || $capture_pin eq ""} {
                continue
            }
            # output ports and clock gate enables are timed against no register's clock pin of their own
            if {[get_property [get_property $end endpoint] is_port]} {
                continue
            }
            if {[string match ICG* [get_property [get_lib_cells -of_objects [get_cells -of_objects $capture_pin]] name]]} {
                continue
            }
            set launch_cell [get_cells -of_objects $launch_pin]
            lappend skews [expr {[get_property $capture_pin arrival_max_rise] - [get_property $launch_pin arrival_max_rise]}]
            dict set launchers [get_full_name $launch_cell] 1
        }
        set skews [lsort -real $skews]
        puts $report [format "%-10s %-10s %8d %10.1f %10.1f %10d" $launch $capture [llength $skews] \
            [lindex $skews 0] [lindex $skews end] [dict size $launchers]]
    }
}
close $report

report_clock_latency -digits 1 > $results/reports/cts_latency.rpt
report_clock_skew -digits 1 > $results/reports/cts_skew.rpt
report_clock_skew -hold -digits 1 >> $results/reports/cts_skew.rpt

# timing after the tree
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $results/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $results/reports/cts_hold.rpt
set report [open $results/reports/cts_summary.rpt w]
puts $report [format "%-10s %10s %12s %10s %12s" clock "setup wns" "setup tns" "hold wns" "hold tns"]
foreach clock $clocks {
    set figures {}
    foreach delay {max min} {
        set worst 0.0
        set total 0.0
        foreach end [find_timing_paths -to [get_clocks $clock] -path_delay $delay -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0] {
            set slack [expr {[$end slack] * 1e12}]
            set worst [expr {min($worst, $slack)}]
            set total [expr {$total + $slack}]
        }
        lappend figures $worst $total
    }
    puts $report [format "%-10s %10.1f %12.1f %10.1f %12.1f" $clock {*}$figures]
}
close $report
report_wns >> $results/reports/cts_summary.rpt
report_tns >> $results/reports/cts_summary.rpt
report_worst_slack -min >> $results/reports/cts_summary.rpt
report_design_area >> $results/reports/cts_summary.rpt

write_db $results/9_cts.odb
write_def $results/9_cts.def
