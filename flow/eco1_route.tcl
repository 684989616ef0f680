source flow/load.tcl
set build_dir build/tpsmon_eco1
load_checkpoint 1_edit
set block [ord::get_db_block]
set_dont_use $dont_use_cells

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# the nets that the edit touched lose their wires and are routed again, and no other
set nets_file [open $build_dir/1_edit.nets]
set touched [lsearch -all -inline -not [split [read $nets_file] \n] {}]
close $nets_file

global_route -start_incremental
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco1: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "eco1: [llength $touched] nets routed again"

detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -droute_end_iter 64 \
    -output_drc $build_dir/route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/route_antenna.rpt

save_checkpoint 2_route
