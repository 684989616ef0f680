source flow/load.tcl
load_checkpoint 9_global_route
read_guides $build_dir/9_global_route.guide
set_dont_use $dont_use_cells

set ::clock_tree_built 1
load_timing constraints/func.sdc

# supplies of the fillers and diodes
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Fillers go in before the router, so that their rails are checked with the wires. Decap cells are left out, since
# they break the kit's rule M1.b.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $filler_cells
global_connect
check_placement -verbose

set route_args [list -bottom_routing_layer Metal2 -top_routing_layer Metal5 -droute_end_iter 64 \
    -output_drc $backend_dir/route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Antennas the router left. The router's count stays below sign-off's on some nets (177 against 284 of the
# cumulative limit 200 on a RAM address net), so every net past 60% of a limit by its count gets a diode. Diodes
# need room, so the fillers come out around the repair.
set antenna_cell sg13g2_antennanp
set antenna_margin 40
set antenna_nets [check_antennas -report_file $backend_dir/route_antenna.rpt]
remove_fillers
set diodes_before [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] $antenna_cell]]
repair_antennas $antenna_cell -ratio_margin $antenna_margin
set diodes_after [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] $antenna_cell]]
puts "antenna repair: [expr {$diodes_after - $diodes_before}] diodes at a ratio margin of $antenna_margin%"
if {$antenna_nets > 0 || $diodes_after > $diodes_before} {
    detailed_placement
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
    detailed_route {*}$route_args
    check_antennas -report_file $backend_dir/route_antenna.rpt
} else {
    filler_placement $filler_cells
    global_connect
}

save_checkpoint 10_route

# figures on extracted wires at the slow corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $backend_dir/10_route.spef
read_spef $backend_dir/10_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
