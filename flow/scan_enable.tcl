source [file dirname [info script]]/open.tcl
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $env(SHIFT_SDC)
read_spef $results/views/moonstone_tl.spef
file mkdir $results/reports
set report [open $results/reports/scan_enable.rpt w]

# the buffer tree from the port, level by level
set block [ord::get_db_block]
set frontier [list [$block findNet scan_en]]
set buffers 0
set levels 0
set sinks {}
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB|CKINVDC)} $master]} {
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend next [$output getNet]
                    }
                }
            } else {
                set kind [regsub {x.*$} $master {}]
                dict incr sinks "$kind/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $next]} {
        incr levels
    }
    set frontier $next
}
puts $report "scan_en tree: $buffers buffers and inverters in $levels levels"
dict for {pin count} $sinks {
    puts $report "scan_en loads: $count $pin"
}

# arrival at the slow corner, with the enable free to switch
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock scan_clk [get_ports scan_en]
close $report
report_checks -from [get_ports scan_en] -path_delay max -format full -fields {slew cap fanout} -digits 1 \
    >> $results/reports/scan_enable.rpt

# the latest arrival over every load, which need not be the load of least slack
report_checks -from [get_ports scan_en] -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -format end -digits 1 -no_line_splits > $results/reports/scan_enable_ends.rpt
set ends [open $results/reports/scan_enable_ends.rpt]
set lines [split [read $ends] "\n"]
close $ends
set latest ""
set latest_arrival -1.0
set timed 0
foreach line $lines {
    if {[regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin required arrival slack]} {
        incr timed
        if {$arrival > $latest_arrival} {
            set latest $pin
            set latest_arrival $arrival
        }
    }
}
if {$timed == 0} {
    error "scan_enable: no timed load of scan_en found"
}
set report [open $results/reports/scan_enable.rpt a]
puts $report "scan_en latest arrival: $latest_arrival at $latest, over $timed timed loads"
close $report
puts "scan_enable: report in $results/reports/scan_enable.rpt"
