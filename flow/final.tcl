source flow/load.tcl
foreach lib $fast_libs {
    read_liberty $lib
}
load_checkpoint 11_eco
set block [ord::get_db_block]

set ::clock_tree_built 1
foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    read_sdc -mode $mode constraints/$mode.sdc
}
source $rc_script

# the database as routed, before extraction touches it
save_checkpoint final

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $backend_dir/final.spef
read_spef $backend_dir/final.spef

# figures
set cells 0
set area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![$master isFiller] && ![string match sg13g2_fill_* [$master getName]]} {
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
puts [format "standard cells %d, area %.0f um2" $cells $area]

foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts "scene $scene"
    report_checks -path_delay max -scenes $scene -format end -group_path_count 1
    report_checks -path_delay min -scenes $scene -format end -group_path_count 1
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas
drt::check_drc -output_file $backend_dir/final_drc.rpt
