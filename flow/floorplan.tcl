source [file dirname [info script]]/open.tcl
read_verilog $env(NETLIST)
link_design moonstone_tl

# measured area, with flops as their scan twins
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        incr flops
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# core at the target utilization, taps included
set tap [$db findMaster $tap_master]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $micron / $micron}]
set site_width [expr {double([[$tap getSite] getWidth]) / $micron}]
set row_height [expr {double([[$tap getSite] getHeight]) / $micron}]
set tap_total 0.0
for {set pass 0} {$pass < 3} {incr pass} {
    set core_area [expr {($cell_area + $macro_area + $tap_total) / $utilization}]
    set width [expr {sqrt($core_area / $aspect_ratio)}]
    set height [expr {$width * $aspect_ratio}]
    set tap_total [expr {$height / $row_height * ($width / $tap_distance + 3) * $tap_area}]
}
set width [expr {round($width / $site_width) * $site_width}]
set height [expr {round($height / $row_height) * $row_height}]
puts [format "floorplan: %d flops, cells %.1f um2, macros %.1f um2, taps about %.1f um2" \
    $flops $cell_area $macro_area $tap_total]
puts [format "floorplan: this netlist at %.0f%% gives a core of %.3f x %.3f um" [expr {100 * $utilization}] $width $height]

# the outline frozen with the RTL
set width $core_width
set height $core_height
puts [format "floorplan: core %.3f x %.3f um, %.2f%% utilized with taps" $width $height \
    [expr {100 * ($cell_area + $macro_area + $tap_total) / ($width * $height)}]]

# banks and queues have to fit
set bank [$db findMaster $bank_master]
set queue [$db findMaster $queue_master]
set bank_width [expr {double([$bank getWidth]) / $micron}]
set bank_height [expr {double([$bank getHeight]) / $micron}]
set queue_height [expr {double([$queue getHeight]) / $micron}]
set banks_right [expr {$west_band + 4 * $bank_width + 2 * $pair_channel + $clock_gap}]
if {$banks_right + $row_min_width > $width} {
    error [format "floorplan: core width %.2f um leaves no east column beside the banks, which end at %.2f um" $width $banks_right]
}
if {2 * $bank_height + $queue_height + 4 * $macro_halo > $height} {
    error [format "floorplan: core height %.2f um is short of the banks and queues" $height]
}

initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$width + 2 * $die_margin}] [expr {$height + 2 * $die_margin}]] \
    -core_area [list $die_margin $die_margin [expr {$width + $die_margin}] [expr {$height + $die_margin}]]
source $platform/openRoad/make_tracks.tcl

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
