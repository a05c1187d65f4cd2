source flow/settings.tcl

read_db $build_dir/first_placement.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion {*}$route_options -congestion_report_file $build_dir/first_congestion.rpt
write_global_route_segments $build_dir/first_segments.txt
write_def $build_dir/first_placement.def
