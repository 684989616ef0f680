source flow/load.tcl
read_def $build_dir/final.def
set build_dir build/tpsmon_eco1
set block [ord::get_db_block]
set max_fanout 8

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no instance $name"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set net [[[find_inst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco1: $inst_name/$pin is not connected"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco1: net [$net getName] has no driver"
}

proc loads_of {net} {
    llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]
}

# every net whose pins change is routed again in the next stage
set touched {}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
    if {[loads_of $net] > $::max_fanout} {
        error "eco1: [$net getName] would drive [loads_of $net] pins"
    }
}

set new_cells {}

proc add_cell {name master_name pins} {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $::block $master $name]
    lappend ::new_cells $inst
    dict for {pin net} $pins {
        connect $inst $pin $net
    }
    return $inst
}

proc new_net {name} {
    odb::dbNet_create $::block $name
}

# of the given registers, the pin net nearest to the point that still has room for one more load
proc net_with_room {registers pin x y} {
    set best ""
    foreach name $registers {
        set inst [find_inst $name]
        set net [[$inst findITerm $pin] getNet]
        if {[loads_of $net] >= $::max_fanout} continue
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq ""} {
        error "eco1: no $pin net with room among $registers"
    }
    lindex $best 1
}

# a new register joins the scan chain right after the register it sits beside
proc stitch_after {inst previous_name} {
    set previous_q [pin_net $previous_name Q]
    set follower ""
    foreach iterm [$previous_q getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set follower [$iterm getInst]
        }
    }
    if {$follower eq ""} {
        error "eco1: no register shifts after $previous_name"
    }
    connect $inst SCD $previous_q
    connect $follower SCD [[$inst findITerm Q] getNet]
    puts "eco1: [$inst getName] shifts between $previous_name and [$follower getName]"
}

# source nets of the change, found by the registers that drive them
set mode_control u_core.u_mode_control
set register_file u_core.u_register_file
set state_q [lmap bit {0 1 2} {pin_net "$mode_control.state_q\\\[$bit\\\]\$_DFF_PN0_" Q}]
set pilot_misses [lmap bit {0 1 2 3} {pin_net "$mode_control.pilot_misses\\\[$bit\\\]\$_DFFE_PN0P_" Q}]
set pilot_ok [pin_net {u_core.u_pilot.pilot_ok$_DFFE_PN0P_} Q]
set fft_start [pin_net {u_core.u_fft.fft_start$_DFF_PN0_} Q]
set sync_lost [pin_net {u_core.u_tps_decoder.sync_lost$_DFF_PN0_} Q]
set read_now [pin_net "$register_file.read_now\$_DFF_PN0_" Q]
set wdata_6 [pin_net "$register_file.wdata_q\\\[6\\\]\$_DFFE_PN0P_" Q]
set addr [lmap bit {0 1 2 3 4 5 6} {pin_net "$register_file.addr_q\\\[$bit\\\]\$_DFFE_PN0P_" Q}]

# EVENTS[4] is (events[4] and not read) or wake set: its gate gives the hold term and the wake set net
set events_4 "$register_file.events\\\[4\\\]\$_DFFE_PN0P_"
set events_4_gate [driver_of [pin_net $events_4 D]]
set events_keep [[$events_4_gate findITerm A1] getNet]
set wake_set_old [[$events_4_gate findITerm B1] getNet]
puts "eco1: EVENTS hold term [$events_keep getName], wake set [$wake_set_old getName] on [loads_of $wake_set_old] pins"

# loss of lock in tracking by either route
set tracking_low [new_net eco1_tracking_low]
add_cell eco1_gate_tracking_low sg13g2_nor2_1 [list A [lindex $state_q 2] B [lindex $state_q 0] Y $tracking_low]
set tracking [new_net eco1_tracking]
add_cell eco1_gate_tracking sg13g2_and2_1 [list A $tracking_low B [lindex $state_q 1] X $tracking]
set misses_low [new_net eco1_misses_low]
add_cell eco1_gate_misses_low sg13g2_nand3_1 [list A [lindex $pilot_misses 0] B [lindex $pilot_misses 1] \
    C [lindex $pilot_misses 2] Y $misses_low]
set misses_seven [new_net eco1_misses_seven]
add_cell eco1_gate_misses_seven sg13g2_nor2_1 [list A $misses_low B [lindex $pilot_misses 3] Y $misses_seven]
set incoherent [new_net eco1_incoherent]
add_cell eco1_gate_incoherent sg13g2_nor2b_1 [list A $pilot_ok B_N $fft_start Y $incoherent]
set loss_route [new_net eco1_loss_route]
add_cell eco1_gate_loss_route sg13g2_a21o_1 [list A1 $incoherent A2 $misses_seven B1 $sync_lost X $loss_route]
set lock_loss [new_net u_core.lock_loss]
add_cell eco1_gate_lock_loss sg13g2_and2_1 [list A $tracking B $loss_route X $lock_loss]

# register positions for the choice of leaves, resets and scan enables
set control_5 "$register_file.control\\\[5\\\]\$_DFFE_PN0P_"
set events_5 "$register_file.events\\\[5\\\]\$_DFFE_PN0P_"
lassign [[find_inst $control_5] getLocation] control_x control_y
lassign [[find_inst $events_5] getLocation] events_x events_y
set control_registers [lmap bit {0 1 2 3 4 5} {
    format "%s.control\\\[%d\\\]\$_DFFE_PN%dP_" $register_file $bit [expr {$bit == 4}]
}]
set events_registers [lmap bit {0 1 2 3 4 5} {format "%s.events\\\[%d\\\]\$_DFFE_PN0P_" $register_file $bit}]

# resets and scan enables may come from any register of the register file, since they all share them
set file_registers {}
foreach inst [$block getInsts] {
    if {[string match "$register_file.*" [$inst getName]] && [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        lappend file_registers [$inst getName]
    }
}

# CONTROL[6] behind the gate of CONTROL
set control_6_q [new_net "$register_file.control\\\[6\\\]"]
set control_6 [add_cell "$register_file.control\\\[6\\\]\$_DFFE_PN0P_" sg13g2_sdfrbpq_1 [list \
    D $wdata_6 Q $control_6_q \
    CLK [net_with_room $control_registers CLK $control_x $control_y] \
    RESET_B [net_with_room $file_registers RESET_B $control_x $control_y] \
    SCE [net_with_room $file_registers SCE $control_x $control_y]]]
stitch_after $control_6 $control_5

# EVENTS[6] on the always-on leaves of EVENTS, its enable folded into its data as for the other bits
set events_6_q [new_net "$register_file.events\\\[6\\\]"]
set events_6_next [new_net eco1_events_6_next]
add_cell eco1_gate_events_6_next sg13g2_a21o_1 [list A1 $events_6_q A2 $events_keep B1 $lock_loss X $events_6_next]
set events_6 [add_cell "$register_file.events\\\[6\\\]\$_DFFE_PN0P_" sg13g2_sdfrbpq_1 [list \
    D $events_6_next Q $events_6_q \
    CLK [net_with_room $events_registers CLK $events_x $events_y] \
    RESET_B [net_with_room $file_registers RESET_B $events_x $events_y] \
    SCE [net_with_room $file_registers SCE $events_x $events_y]]]
stitch_after $events_6 $events_5

# wake on loss joins the wake set term of EVENTS[4] and wake_n
set loss_wake [new_net eco1_loss_wake]
add_cell eco1_gate_loss_wake sg13g2_and2_1 [list A $lock_loss B $control_6_q X $loss_wake]
set wake_set [new_net eco1_wake_set]
set wake_set_loads [lmap iterm [$wake_set_old getITerms] {
    if {[$iterm isOutputSignal]} continue
    list [$iterm getInst] [[$iterm getMTerm] getName]
}]
add_cell eco1_gate_wake_set sg13g2_or2_1 [list A $wake_set_old B $loss_wake X $wake_set]
foreach load $wake_set_loads {
    connect {*}$load $wake_set
}

# read data: CHIP_ID bit 0 at address 0x00, CONTROL[6] at 0x01 and EVENTS[6] at 0x11
set address_high_zero [new_net eco1_address_high_zero]
add_cell eco1_gate_address_high_zero sg13g2_nor4_1 [list A [lindex $addr 6] B [lindex $addr 5] C [lindex $addr 3] \
    D [lindex $addr 2] Y $address_high_zero]
set address_low [new_net eco1_address_low]
add_cell eco1_gate_address_low sg13g2_nor2b_1 [list A [lindex $addr 1] B_N $address_high_zero Y $address_low]
set read_low [new_net eco1_read_low]
add_cell eco1_gate_read_low sg13g2_and2_1 [list A $address_low B $read_now X $read_low]
set identity_address [new_net eco1_identity_address]
add_cell eco1_gate_identity_address sg13g2_nor2_1 [list A [lindex $addr 0] B [lindex $addr 4] Y $identity_address]
set read_identity [new_net eco1_read_identity]
add_cell eco1_gate_read_identity sg13g2_and2_1 [list A $read_low B $identity_address X $read_identity]
set bit_6_value [new_net eco1_bit_6_value]
add_cell eco1_gate_bit_6_value sg13g2_mux2_1 [list A0 $control_6_q A1 $events_6_q S [lindex $addr 4] X $bit_6_value]
set read_bit_6 [new_net eco1_read_bit_6]
add_cell eco1_gate_read_bit_6 sg13g2_and3_1 [list A $read_low B [lindex $addr 0] C $bit_6_value X $read_bit_6]

foreach {bit term} [list 0 $read_identity 6 $read_bit_6] {
    set register [find_inst "$register_file.rd_data_q\\\[$bit\\\]\$_DFFE_PN0P_"]
    set data_old [[$register findITerm D] getNet]
    set data_new [new_net eco1_read_data_$bit]
    add_cell eco1_gate_read_data_$bit sg13g2_or2_1 [list A $data_old B $term X $data_new]
    connect $register D $data_new
}
puts "eco1: [llength $new_cells] cells added, [dict size $touched] nets touched"

# fillers by row, to find room beside the logic that each new cell joins
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    dict set rows $row_y [$row getOrient]
}
set fillers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend fillers $y [list $x [[$inst getMaster] getWidth] $inst]
    }
}
dict for {y row_fillers} $fillers {
    dict set fillers $y [lsort -integer -index 0 $row_fillers]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# the mean place of the placed cells that share a net with the new cell
proc anchor_of {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
            lassign [$peer getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        error "eco1: [$inst getName] shares no net with a placed cell"
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Each new cell takes the run of adjacent fillers nearest its anchor that is wide enough, within ten rows. The
# fillers of that run come out, and the rest of the run is filled again after all cells are in.
set removed_fillers {}
foreach inst $new_cells {
    set width [[$inst getMaster] getWidth]
    lassign [anchor_of $inst] anchor_x anchor_y
    set best ""
    dict for {y row_fillers} $fillers {
        if {abs($y - $anchor_y) > 10 * $row_height} continue
        set run {}
        set run_end -1
        foreach filler $row_fillers {
            lassign $filler x filler_width
            if {$x != $run_end} {
                set run {}
            }
            lappend run $filler
            set run_end [expr {$x + $filler_width}]
            set start [lindex $run 0 0]
            while {[llength $run] > 1 && $run_end - [lindex $run 1 0] >= $width} {
                set run [lrange $run 1 end]
                set start [lindex $run 0 0]
            }
            if {$run_end - $start < $width} continue
            set distance [expr {abs($start + $width / 2 - $anchor_x) + abs($y - $anchor_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $y $run]
            }
        }
    }
    if {$best eq ""} {
        error "eco1: no room for [$inst getName] near $anchor_x $anchor_y"
    }
    lassign $best distance y run
    set x [lindex $run 0 0]
    foreach filler $run {
        set filler_inst [lindex $filler 2]
        lappend removed_fillers [$filler_inst getName]
        odb::dbInst_destroy $filler_inst
    }
    set kept {}
    foreach filler [dict get $fillers $y] {
        if {[lsearch -exact $run $filler] < 0} {
            lappend kept $filler
        }
    }
    dict set fillers $y $kept
    $inst setOrient [dict get $rows $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "eco1: %s (%s) at %.2f %.2f, %.1f um from its anchor" [$inst getName] \
        [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$distance / 1000.0}]]
}
puts "eco1: [llength $removed_fillers] fillers removed: [lsort $removed_fillers]"

# the rest of each run filled again, and nothing else
set filler_count_before [llength [lsearch -all [lmap inst [$block getInsts] {string match sg13g2_fill_* [[$inst getMaster] getName]}] 1]]
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set filler_count_after [llength [lsearch -all [lmap inst [$block getInsts] {string match sg13g2_fill_* [[$inst getMaster] getName]}] 1]]
puts "eco1: [expr {$filler_count_after - $filler_count_before}] fillers added in the rest of the runs"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# nets to route again, for the next stage
set touched_file [open $build_dir/1_edit.nets w]
puts $touched_file [join [lsort [dict keys $touched]] \n]
close $touched_file
save_checkpoint 1_edit
