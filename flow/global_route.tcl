source flow/load.tcl
foreach lib $fast_libs {
    read_liberty $lib
}
load_checkpoint 8_repair
set_dont_use $dont_use_cells

# The scenes come before the constraints, so that the port budgets see every corner's tree.
set ::clock_tree_built 1
foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    read_sdc -mode $mode constraints/$mode.sdc
}
source $rc_script

# signals and clocks stay below TopMetal1, which carries only the grid
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# A light adjustment keeps the global routes close to what the detailed router can fill. Holding back Metal2 by
# 0.65 halved the detailed routing time, but overflowed twenty times more at the FFT channel mouths. The vertical
# layers keep no reserve, because the channels' buses need every vertical track and the detailed router has
# routed every layout without a violation; the horizontal layers keep 5% for pin access and the Metal5 straps.
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.05

# The router stops where no free track is left. Demand over the adjusted capacity alone is reported (GRT-9010)
# and listed, edge by edge, in the congestion report.
file mkdir $backend_dir
global_route -congestion_report_file $backend_dir/congestion.rpt -congestion_iterations 100 -verbose

# setup and hold on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental

# antennas, diodes placed and joined to the grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
global_connect
check_placement -verbose
check_antennas

save_checkpoint 9_global_route
write_guides $build_dir/9_global_route.guide

estimate_parasitics -global_routing
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -path_delay max -scenes $scene -format end -group_path_count 1
    report_checks -path_delay min -scenes $scene -format end -group_path_count 1
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
