source flow/load.tcl
load_checkpoint 2_scan_swap

# supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring fed from the VDD and VSS pads, straps over the whole core
# the ring's TopMetal2 sides are wider than 5 um, so they keep 5 um apart and from the straps (TM2.bR)
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset 10.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset 15.0 -extend_to_core_ring
# two cuts a stack are plenty for the rails' current, and a narrower stack leaves vertical tracks free
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# rotated RAM strips: their Metal4 supply pins run east to west, so vertical TopMetal1 straps of their own reach
# them through Metal4 to TopMetal1 stacks, and Metal5 over them stays free for signals; the short VDD! pins lie
# in the 38.8 um next to the signal pins, so one VDD strap is set inside that band on either orientation
define_pdn_grid -macro -name ram_pins_east -cells $ram_master -orient {R90 MXR90} \
    -halo [list $grid_halo $grid_halo] -grid_over_boundary
add_pdn_stripe -grid ram_pins_east -layer TopMetal1 -width $tm1_width -pitch $ram_strap_pitch \
    -offset $ram_strap_offset_east
add_pdn_connect -grid ram_pins_east -layers {Metal4 TopMetal1}
add_pdn_connect -grid ram_pins_east -layers {TopMetal1 TopMetal2}

define_pdn_grid -macro -name ram_pins_west -cells $ram_master -orient {R270 MYR90} \
    -halo [list $grid_halo $grid_halo] -grid_over_boundary
add_pdn_stripe -grid ram_pins_west -layer TopMetal1 -width $tm1_width -pitch $ram_strap_pitch \
    -offset $ram_strap_offset_west
add_pdn_connect -grid ram_pins_west -layers {Metal4 TopMetal1}
add_pdn_connect -grid ram_pins_west -layers {TopMetal1 TopMetal2}

# pilot RAM in its own orientation: Metal5 straps cross its upright Metal4 pins
define_pdn_grid -macro -name pilot -cells $pilot_master -orient {R0 MX MY R180} \
    -halo [list $grid_halo $grid_halo] -grid_over_boundary
add_pdn_stripe -grid pilot -layer Metal5 -width $m5_width -pitch 15.12 -offset 5.0
add_pdn_connect -grid pilot -layers {Metal4 Metal5}
add_pdn_connect -grid pilot -layers {Metal5 TopMetal1}

# the window RAM lies flat, so it is strapped like the pilot RAM
define_pdn_grid -macro -name ram_flat -cells $ram_master -orient {R0 MX MY R180} \
    -halo [list $grid_halo $grid_halo] -grid_over_boundary
add_pdn_stripe -grid ram_flat -layer Metal5 -width $m5_width -pitch $flat_strap_pitch -offset $flat_strap_offset
add_pdn_connect -grid ram_flat -layers {Metal4 Metal5}
add_pdn_connect -grid ram_flat -layers {Metal5 TopMetal1}

pdngen

# pdngen runs the connections of the west pads across the whole core to the east side of the inner ring, which
# puts 13 um TopMetal2 bars beside the straps (TM2.bR); each is cut back to the west ring with the vias on its cut part
set block [ord::get_db_block]
set core [$block getCoreArea]
set ring_edge [expr {[$core xMin] - round($ring_offset * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set cut 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set bars {}
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
            if {[$box xMin] < [$core xMin] && [$box xMax] > [$core xMax] && [$box getWireShapeType] ne "RING"
                && [$box xMin] < [$core xMin] - 30000} {
                lappend bars $box
            }
        }
        foreach bar $bars {
            set y_low [$bar yMin]
            set y_high [$bar yMax]
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getBlockVia]
                set top [expr {$via eq "NULL" ? [[$box getTechVia] getTopLayer] : [$via getTopLayer]}]
                if {[$top getName] ne "TopMetal2"} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$x > $ring_edge && $y > $y_low && $y < $y_high} {
                    odb::dbSBox_destroy $box
                }
            }
            odb::dbSBox_create $swire [$bar getTechLayer] [$bar xMin] $y_low $ring_edge $y_high [$bar getWireShapeType]
            odb::dbSBox_destroy $bar
            incr cut
        }
    }
}
puts "pad connections cut back: $cut"

# pdngen leaves out the TopMetal2 straps that the uncut connections crossed, so the straps are laid again in a
# grid of their own, which fills only the free places
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_top -voltage_domains CORE
add_pdn_stripe -grid core_top -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset 15.0 -extend_to_core_ring
add_pdn_connect -grid core_top -layers {TopMetal1 TopMetal2}
pdngen

# Metal5 straps over the standard cells
# Metal5 runs parallel to the rails, and pdngen makes no stack through a Metal5 strap, so the straps are drawn
# here: each lies on a rail of its own net and meets the rail's Metal1 to TopMetal1 stacks where TopMetal1 crosses
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set half_width [expr {round($m5_core_width * $dbu / 2)}]
set pitch [expr {round($m5_core_pitch * $dbu)}]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set first_rail {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set rails {}
    set stacks {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [[$via getTopLayer] getName] eq "TopMetal1"
                    && [[$via getBottomLayer] getName] eq "Metal5"} {
                    lappend stacks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
                continue
            }
            if {[$box getWireShapeType] eq "FOLLOWPIN" && [[$box getTechLayer] getName] eq "Metal1"} {
                lappend rails [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
            }
        }
    }
    if {$first_rail eq ""} {
        set first_rail [lindex [lsort -integer -index 0 $rails] 0 0]
        set first_rail [expr {$first_rail + round($m5_core_offset * $dbu)}]
    }
    set swire [lindex [$net getSWires] 0]
    set straps 0
    foreach rail $rails {
        lassign $rail y x_low x_high
        if {$net_name eq "VSS"} {
            set phase [expr {($y - $first_rail - round(3.78 * $dbu)) % $pitch}]
        } else {
            set phase [expr {($y - $first_rail) % $pitch}]
        }
        if {$phase != 0} continue
        set joined 0
        foreach stack $stacks {
            lassign $stack x stack_y
            if {abs($stack_y - $y) < $dbu && $x > $x_low && $x < $x_high} {
                set joined 1
                break
            }
        }
        if {!$joined} continue
        odb::dbSBox_create $swire $metal5 $x_low [expr {$y - $half_width}] $x_high [expr {$y + $half_width}] STRIPE
        incr straps
    }
    puts "metal5 straps on $net_name: $straps"
}

# north and south pad rows
# pdngen joins the core ring to the pad ring's supply rails on the west and east edges only, so every supply pad of
# the north and south rows gets bars of its own: TopMetal2 from the VDD rail to the outer VDD ring, and TopMetal1
# from the VSS rail across the outer ring to the inner VSS ring, with vias there
set tech [ord::get_db_tech]
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
set ring_via [$block findVia via6_7_10000_10000_5_5_1960_1960]
if {$ring_via eq "NULL"} {
    error "no 10 um TopVia2 array for the pad bars"
}
proc ring_side {net_name y_from y_to} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getWireShapeType] eq "RING" && [[$box getTechLayer] getName] eq "TopMetal2"
                && [$box yMin] >= $y_from && [$box yMax] <= $y_to} {
                return [list [$box yMin] [$box yMax]]
            }
        }
    }
    error "no TopMetal2 ring side of $net_name between $y_from and $y_to"
}
proc topmetal1_near {x_low x_high y_low y_high} {
    set clearance [expr {round(2.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    foreach net_name {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
                if {[$box xMin] < $x_high + $clearance && [$box xMax] > $x_low - $clearance
                    && [$box yMin] < $y_high && [$box yMax] > $y_low} {
                    return 1
                }
            }
        }
    }
    return 0
}
set bars 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
    set box [$inst getBBox]
    if {[$box yMax] <= [$core yMin]} {
        set edge south
    } elseif {[$box yMin] >= [$core yMax]} {
        set edge north
    } else {
        continue
    }
    # rails of the pad cells, from the core-facing edge: VSS on TopMetal1 2 to 20 um in, VDD on TopMetal2 23.5 to 38.5 um in
    set dbu [$tech getDbUnitsPerMicron]
    if {$edge eq "south"} {
        set inner [$box yMax]
        set vss_rail [expr {$inner - round(20.0 * $dbu)}]
        set vdd_rail [expr {$inner - round(38.5 * $dbu)}]
        lassign [ring_side VDD $inner [$core yMin]] vdd_low vdd_high
        lassign [ring_side VSS $inner [$core yMin]] vss_low vss_high
        set vdd_bar [list $vdd_rail $vdd_high]
        set vss_bar [list $vss_rail $vss_high]
        set via_y [expr {($vss_low + $vss_high) / 2}]
    } else {
        set inner [$box yMin]
        set vss_rail [expr {$inner + round(20.0 * $dbu)}]
        set vdd_rail [expr {$inner + round(38.5 * $dbu)}]
        lassign [ring_side VDD [$core yMax] $inner] vdd_low vdd_high
        lassign [ring_side VSS [$core yMax] $inner] vss_low vss_high
        set vdd_bar [list $vdd_low $vdd_rail]
        set vss_bar [list $vss_low $vss_rail]
        set via_y [expr {($vss_low + $vss_high) / 2}]
    }
    set vdd_wire [lindex [[$block findNet VDD] getSWires] 0]
    set vss_wire [lindex [[$block findNet VSS] getSWires] 0]
    foreach offset {12.5 52.5} {
        set x [expr {[$box xMin] + round($offset * $dbu)}]
        odb::dbSBox_create $vdd_wire $topmetal2 [expr {$x - round(2.5 * $dbu)}] [lindex $vdd_bar 0] \
            [expr {$x + round(2.5 * $dbu)}] [lindex $vdd_bar 1] STRIPE
        incr bars
    }
    # two VSS bars a pad, clear of the core's own TopMetal1 straps where they meet the ring
    set placed 0
    foreach offset {32.5 67.5 20.0 45.0 57.5 10.0 70.0} {
        set x [expr {[$box xMin] + round($offset * $dbu)}]
        set low [expr {$x - round(5.0 * $dbu)}]
        set high [expr {$x + round(5.0 * $dbu)}]
        if {[topmetal1_near $low $high [lindex $vss_bar 0] [lindex $vss_bar 1]]} continue
        odb::dbSBox_create $vss_wire $topmetal1 $low [lindex $vss_bar 0] $high [lindex $vss_bar 1] STRIPE
        odb::dbSBox_create $vss_wire $ring_via $x $via_y STRIPE
        incr bars
        if {[incr placed] == 2} break
    }
    if {$placed < 2} {
        error "[$inst getName]: room for $placed VSS bars"
    }
}
puts "pad row bars: $bars"

# every supply net in one piece, fed from its pads
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning
}

save_checkpoint 3_pdn
