source [file dirname [info script]]/open.tcl
read_db $results/4_grid.odb

# the layout tool has no scan commands, so every DFFHQN becomes the SDFH of the same drive and Vt by hand.
# SE goes to scan_en now, and SI is joined when the chains are stitched after the first placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no net scan_en"
}
# The divider flops stay off the chains. Their outputs are clocks, which scan_mode replaces with
# scan_clk, so they launch and capture no test data, and on a chain a divider's output would be data
# too: a scan input or the scan output port, timed from a clock pin far ahead of the core tree.
proc drives_root_mux {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[regexp {u_mux_div(2|4)\.u_out$} [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$old_master getName] -> drive vt]} continue
    if {[drives_root_mux $inst]} {
        lappend kept [$inst getName]
        continue
    }
    set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$new_master eq "NULL"} {
        error "scan swap: no SDFHx${drive}_ASAP7_75t_$vt"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops, divider flops kept off the chains: $kept"

# Synthesis ties the test enable of the gates that it infers low, so in shift their registers would
# see no clock while the enable is low. Every gate takes scan_en, and a tie cell left without a load goes.
set gates 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set old_net [$test_enable getNet]
    if {$old_net eq $scan_enable} continue
    if {$old_net ne "NULL"} {
        $test_enable disconnect
        dict set ties [$old_net getName] $old_net
    }
    $test_enable connect $scan_enable
    incr gates
}
set removed 0
dict for {name net} $ties {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    foreach driver $drivers {
        if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            incr removed
        }
    }
    odb::dbNet_destroy $net
}
puts "scan swap: test enable of $gates clock gates moved to scan_en, $removed tie cells removed"
if {[llength $kept] != 2} {
    error "scan swap: expected two divider flops, found [llength $kept]"
}
if {!$swapped} {
    error "scan swap: no DFFHQN in the netlist"
}
global_connect

write_db $results/5_scan.odb
write_def $results/5_scan.def
