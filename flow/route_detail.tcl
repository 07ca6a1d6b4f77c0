source [file dirname [info script]]/open.tcl
read_db $results/11_grt.odb
set ::clock_tree_built 1
read_sdc $env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $results/reports

foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -guide_file $results/12_route.guide

route_details $results/reports/route_drc.rpt $route_time_limit

# fillers after the route, so that the router keeps the whole row for pin access
filler_placement $filler_masters
global_connect
check_placement

write_db $results/12_route.odb
