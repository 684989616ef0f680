source flow/load.tcl
load_checkpoint 6_detail_place
load_timing constraints/func.sdc

# standard cells, without pads, fillers and macros
set count 0
set area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
        incr count
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
puts [format "standard cells %d, area %.0f um2" $count $area]
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# supplies reach every placed cell and macro
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}
check_placement

# TopMetal2 lines wider than 5 um keep 5 um from parallel neighbours over 50 um of run (TM2.bR)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lines {}
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
            lappend lines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set limit [expr {5 * $dbu}]
set run [expr {50 * $dbu}]
set faults 0
foreach a $lines {
    lassign $a ax0 ay0 ax1 ay1
    set a_wide [expr {min($ax1 - $ax0, $ay1 - $ay0) > $limit}]
    foreach b $lines {
        lassign $b bx0 by0 bx1 by1
        if {!$a_wide && min($bx1 - $bx0, $by1 - $by0) <= $limit} continue
        set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        if {($overlap_x > $run && $gap_y > 0 && $gap_y < $limit) || ($overlap_y > $run && $gap_x > 0 && $gap_x < $limit)} {
            incr faults
        }
    }
}
puts "TM2.bR: [llength $lines] TopMetal2 grid shapes, [expr {$faults / 2}] pairs closer than 5 um"
