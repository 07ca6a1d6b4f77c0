source [file dirname [info script]]/open.tcl
read_db $results/1_floorplan.odb

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]
set core_height [expr {$core_top - $core_bottom}]

proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {![llength $found]} {
        error "macros: no instance of $master matches $pattern"
    }
    return [lsort -dictionary $found]
}

proc on_grid {value} {
    expr {round($value * 1000) / 1000.0}
}

set tx_banks [find_macros $bank_master *tx_bank*]
set rx_banks [find_macros $bank_master *rx_bank*]
set tx_queue [find_macros $queue_master *tx_queue*]
set rx_queue [find_macros $queue_master *rx_queue*]
if {[llength $tx_banks] != 4 || [llength $rx_banks] != 4} {
    error "macros: expected four banks in each direction, found [llength $tx_banks] and [llength $rx_banks]"
}

# bank columns, west to east
# each pair faces across its channel: the west bank is mirrored so that its pins, on the left edge
# in R0, face east towards the pins of its partner.
set master [[$block findInst [lindex $tx_banks 0]] getMaster]
set bank_width [expr {double([$master getWidth]) / $micron}]
set bank_height [expr {double([$master getHeight]) / $micron}]
set column_x {}
set x [expr {$core_left + $west_band}]
foreach step [list $pair_channel $clock_gap $pair_channel 0] {
    lappend column_x $x
    set x [expr {$x + $bank_width + $step}]
}
set column_orient {MY R0 MY R0}

# transmit banks flush north, receive banks flush south
# Without -exact the placer moves each macro up by less than an M4 pitch so that its pins lie on
# the tracks, which the router needs to reach them. The north banks are asked one pitch lower,
# so that the move keeps them inside the core.
foreach name $tx_banks x $column_x orient $column_orient {
    set y [expr {$core_top - $bank_height - $pin_track_pitch}]
    place_macro -macro_name $name -orientation $orient -location [list [on_grid $x] [on_grid $y]]
}
foreach name $rx_banks x $column_x orient $column_orient {
    place_macro -macro_name $name -orientation $orient \
        -location [list [on_grid $x] [on_grid $core_bottom]]
}

# descriptor queues in the middle band
# the transmit queue faces east under the first pair's channel and the receive queue faces west
# under the second pair's, leaving the clock root between them.
set master [[$block findInst $tx_queue] getMaster]
set queue_width [expr {double([$master getWidth]) / $micron}]
set queue_height [expr {double([$master getHeight]) / $micron}]
set queue_y [expr {$core_bottom + ($core_height - $queue_height) / 2}]
set queue_y [expr {$core_bottom + round(($queue_y - $core_bottom) / 0.27) * 0.27}]
set tx_queue_x [expr {[lindex $column_x 0] + $bank_width - $queue_width}]
set rx_queue_x [expr {[lindex $column_x 3]}]
place_macro -macro_name $tx_queue -orientation MY -location [list [on_grid $tx_queue_x] [on_grid $queue_y]]
place_macro -macro_name $rx_queue -orientation R0 -location [list [on_grid $rx_queue_x] [on_grid $queue_y]]

# halos as placement blockages, then rows and taps
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {double([$box xMin]) / $micron - $macro_halo}] [expr {double([$box yMin]) / $micron - $macro_halo}] \
        [expr {double([$box xMax]) / $micron + $macro_halo}] [expr {double([$box yMax]) / $micron + $macro_halo}]]
}
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $tap_halo -halo_width_y $tap_halo -row_min_width $row_min_width

write_db $results/2_macros.odb
write_def $results/2_macros.def
