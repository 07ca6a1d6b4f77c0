source [file dirname [info script]]/open.tcl
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $env(VIEW_SDC)
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
file mkdir $results/views

# one corner a session, so that each timing view carries its own corner's delays
set corner $env(VIEW_CORNER)
extract_parasitics -for_timing
write_timing_model -library_name moonstone_tl_$corner $results/views/moonstone_tl_$corner.lib

if {$corner eq "ss"} {
    write_spef $results/views/moonstone_tl.spef
    write_abstract_lef -bloat_occupied_layers $results/views/moonstone_tl.lef
}
