source [file dirname [info script]]/open.tcl
read_db $results/5_scan.odb
read_sdc $env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement, only to order the scan chains
global_placement -density $place_density -skip_io

write_db $results/6_global.odb
write_def $results/6_global.def
