fconfigure stdout -buffering line
if {[info commands set_thread_count] ne ""} {
    set_thread_count $env(VIEW_THREADS)
}

foreach lib $env(VIEW_LIBS) {
    read_liberty $lib
}

# flat timing of the final netlist, or the view in its wrapper
set ::clock_tree_built 1
if {$env(VIEW_SIDE) eq "flat"} {
    read_verilog $env(VIEW_NETLIST)
    link_design moonstone_tl
    read_spef $env(VIEW_SPEF)
    read_sdc $env(VIEW_SDC)

    # The port budgets count from the clock's arrival at one reference register for each clock. The
    # wrapper needs these arrivals as numbers, because the registers lie inside the view.
    set written $env(VIEW_WORK)/flat_constraints.sdc
    write_sdc -no_timestamp $written
    set handle [open $written]
    set text [read $handle]
    close $handle
    foreach {line clock reference} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\] -max -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        set references($clock) $reference
    }
    foreach clock [lsort [array names references]] {
        set pin [get_pins $references($clock)]
        puts [format "view_timing reference %s %.3f %.3f %s" $clock [get_property $pin arrival_max_rise] \
            [get_property $pin arrival_min_rise] $references($clock)]
    }
} else {
    foreach lef $env(VIEW_LEFS) {
        read_lef $lef
    }
    read_liberty $env(VIEW_LIB)
    read_verilog $env(VIEW_NETLIST)
    link_design $env(VIEW_TOP)
    foreach {clock late early} $env(VIEW_REFERENCES) {
        set ::reference_late($clock) $late
        set ::reference_early($clock) $early
    }
    read_sdc $env(VIEW_SDC)
}

# port groups: name, ports, direction, clock of the registers behind the ports, and the side on
# which paths are limited to that clock at the far end: the view always, since its one clock pin
# brings every clock to every port arc, and the flat timing also for rst_div_n, which reaches the
# clk_core synchroniser and, directly, the reset registers of both divided domains
# (doc/clocking.rst), so that each of its clocks has a row of its own
set groups {
    ll_in {ll_*} input clk_core view
    ll_out {ll_*} output clk_core view
    fab_in {fab_*} input clk_div4 view
    fab_out {fab_*} output clk_div4 view
    axil_in {axil_*} input clk_div2 view
    axil_out {axil_*} output clk_div2 view
    rst_core {rst_core_n} input clk_core view
    rst_div_core {rst_div_n} input clk_core both
    rst_div_div2 {rst_div_n} input clk_div2 both
    rst_div_div4 {rst_div_n} input clk_div4 both
    div_phase {div_phase*} output clk_core view
}

foreach {name pattern direction clock limited} $groups {
    set ports [get_ports $pattern -filter "direction == $direction"]
    if {![llength $ports]} {
        error "view_timing: no $direction port matches $pattern"
    }
    set filter [expr {$env(VIEW_SIDE) eq "view" || $limited eq "both"}]
    foreach {check delay} {setup max hold min} {
        if {$direction eq "input"} {
            set span [list -from $ports]
            if {$filter} {
                lappend span -to [get_clocks $clock]
            }
        } else {
            set span [list -to $ports]
            if {$filter} {
                lappend span -from [get_clocks $clock]
            }
        }
        set worst ""
        foreach path [find_timing_paths {*}$span -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
                set worst $path
            }
        }
        if {$worst eq ""} {
            puts "view_timing group $name $check none"
            continue
        }

        # arc: from the port to the data pin of an input's register, and from the launching edge at
        # the clock port to an output, where every clock rises at 0
        set points [get_property $worst points]
        set arc [get_property [lindex $points end] arrival]
        if {$direction eq "input"} {
            set arc [expr {$arc - [get_property [lindex $points 0] arrival]}]
        }
        puts [format "view_timing group %s %s slack %.3f arc %.3f direction %s launch %s capture %s from %s to %s" \
            $name $check [get_property $worst slack] $arc $direction [get_name [get_property $worst startpoint_clock]] \
            [get_name [get_property $worst endpoint_clock]] [get_full_name [get_property $worst startpoint]] \
            [get_full_name [get_property $worst endpoint]]]

        # the whole path, for the clock pessimism that the flat timing takes back at an input
        puts "view_timing path $name $check"
        report_checks {*}$span -path_delay $delay -group_path_count 1 -sort_by_slack -format full_clock_expanded -digits 3
    }
}
puts "view_timing done"
