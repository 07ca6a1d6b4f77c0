source [file dirname [info script]]/open.tcl
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)
source $platform/setRC.tcl
load_extraction_rules $platform/rcx_patterns.rules
file mkdir $results/views

# one corner a session, so that each timing view carries its own corner's delays
set corner $env(VIEW_CORNER)
extract_routed_parasitics
write_timing_model -library_name moonstone_tl_$corner $results/views/moonstone_tl_$corner.lib

if {$corner eq "ss"} {
    write_spef $results/views/moonstone_tl.spef
    write_abstract_lef -bloat_occupied_layers $results/views/moonstone_tl.lef
}

# pin order for the top: each edge from its lower end, pin centres in um
if {$corner eq "ss"} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] == [$die xMin]} {
            set edge west
            set along $y
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east
            set along $y
        } elseif {[$box yMin] == [$die yMin]} {
            set edge south
            set along $x
        } elseif {[$box yMax] == [$die yMax]} {
            set edge north
            set along $x
        } else {
            error "views: pin [$bterm getName] is not on the die edge"
        }
        set layer [[$box getTechLayer] getName]
        lappend pins [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] $layer \
            [format %.3f [expr {double($x) / $micron}]] [format %.3f [expr {double($y) / $micron}]]]
    }
    set pin_file [open $results/views/moonstone_tl_pins.csv w]
    puts $pin_file "edge,order,pin,direction,layer,x_um,y_um"
    foreach edge {west south east north} {
        set order 0
        foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
            puts $pin_file [join [list $edge $order {*}[lrange $pin 2 end]] ,]
            incr order
        }
    }
    close $pin_file
}
