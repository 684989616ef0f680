source flow/load.tcl
foreach lib $fast_libs {
    read_liberty $lib
}
load_checkpoint 10_route
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# The scenes come before the constraints, so that the port budgets see every corner's tree.
set ::clock_tree_built 1
foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    read_sdc -mode $mode constraints/$mode.sdc
}
source $rc_script

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set spef $backend_dir/11_eco.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

# setup and hold misses on the extracted wires
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "before the ECO: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]

# placement and pins of every cell and net, to find the wires that the repair makes stale
proc layout_state {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    list $cells $nets
}

# Sign-off measures the slew of nets that a case analysis holds constant, such as the scan enable's tree, where
# this timer gives only the driver's own slew. A level can name such ports in eco_case_ports: their case analysis
# is lifted while loads are counted and repaired, and set again from each mode's SDC afterwards.
set case_ports [expr {[info exists eco_case_ports] ? $eco_case_ports : {}}]
proc sdc_case_values {mode ports} {
    set values {}
    set file [open constraints/$mode.sdc]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+(\S+)\]} $line -> value port]
                && $port in $ports} {
            dict set values $port $value
        }
    }
    close $file
    foreach port $ports {
        if {![dict exists $values $port]} {
            error "constraints/$mode.sdc holds no case analysis of port $port"
        }
    }
    return $values
}
proc lift_case {ports} {
    foreach mode {func shift} {
        set_mode $mode
        dict for {port value} [sdc_case_values $mode $ports] {
            unset_case_analysis [get_ports $port]
        }
    }
}
proc restore_case {ports} {
    foreach mode {func shift} {
        set_mode $mode
        dict for {port value} [sdc_case_values $mode $ports] {
            set_case_analysis $value [get_ports $port]
        }
    }
}

# Sign-off reads the slow corner with 12% more capacitance than this extraction, so loads are repaired with a
# margin: 15% unless the level sets eco_slew_margin.
set slew_margin [expr {[info exists eco_slew_margin] ? $eco_slew_margin : 15}]
lift_case $case_ports
set load_misses [expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count]}]
puts "before the ECO: $load_misses capacitance and slew misses, the pads' board loads among them"
restore_case $case_ports

if {$setup_slack < 0 || $hold_slack < 0 || $load_misses > 0} {
    remove_fillers
    lassign [layout_state] cells_before nets_before

    global_route -start_incremental
    lift_case $case_ports
    repair_design -cap_margin 15 -slew_margin $slew_margin
    restore_case $case_ports
    repair_timing -setup -setup_margin 0.05
    repair_timing -hold -hold_margin 0.05
    detailed_placement

    # wires of nets whose pins changed or moved are taken up and routed again
    lassign [layout_state] cells_after nets_after
    set changed_cells {}
    dict for {name state} $cells_after {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
            lappend changed_cells $name
        }
    }
    set stale {}
    dict for {name pins} $nets_after {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            dict set stale $name 1
        }
    }
    foreach name $changed_cells {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set stale [$net getName] 1
            }
        }
    }
    foreach name [dict keys $stale] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [llength $changed_cells] cells changed, [dict size $stale] nets routed again"

    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -droute_end_iter 64 \
        -output_drc $backend_dir/eco_drc.rpt -verbose 1
    check_antennas -report_file $backend_dir/eco_antenna.rpt

    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose

    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

save_checkpoint 11_eco

foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -path_delay max -scenes $scene -format end -group_path_count 1
    report_checks -path_delay min -scenes $scene -format end -group_path_count 1
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$case_ports ne {}} {
    lift_case $case_ports
    puts "with the case analysis of $case_ports lifted:"
    report_check_types -max_slew -max_capacitance -violators
    restore_case $case_ports
}
