source flow/settings.tcl
set_thread_count $thread_count
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
set picture_dir [file normalize [expr {[info exists ::env(PICTURE_DIR)] ? $::env(PICTURE_DIR) : $picture_dir}]]
read_def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build_dir/8_repair.def"}]

# the global-route stage's layers and adjustment; the map is this router's, on the repaired placement
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.05
global_route -congestion_iterations 100 -allow_congestion

proc draw {} {
    gui::set_heatmap Routing rebuild
    gui::dump_heatmap Routing $::picture_dir/congestion.csv
}

gui::show draw false
