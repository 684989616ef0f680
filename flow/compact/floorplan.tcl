source flow/load.tcl
read_verilog $build_dir/synth.v
link_design $top
set block [ord::get_db_block]

# die and core, the core on the site and track grid
set site_width 0.48
set row_height 3.78
set core_x [expr {round($core_margin / $site_width) * $site_width}]
set core_y [expr {round($core_margin / $row_height) * $row_height}]
set core_width [expr {ceil($core_side / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_side / $row_height - 1e-6) * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# tracks on the cell grid for the signal layers
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# supplies, joined before the ring abuts so that its nets take these names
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

# pad ring
set pad_instances {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pad_instances [$inst getName]
    }
}
set unplaced [lsort -dictionary $pad_instances]

proc pads_in_order {patterns} {
    upvar unplaced unplaced
    set order {}
    foreach entry $patterns {
        lassign $entry pattern direction
        set found [lsearch -all -inline -glob $unplaced $pattern]
        if {![llength $found]} {
            error "no pad instance matches $pattern"
        }
        if {$direction eq "descending"} {
            set found [lreverse $found]
        }
        lappend order {*}$found
        set unplaced [lsearch -all -inline -glob -not $unplaced $pattern]
    }
    return $order
}

# the west and east rows are filled from south to north
set west [lreverse [pads_in_order $pads_west]]
set east [lreverse [pads_in_order $pads_east]]
set north [pads_in_order $pads_north]
set south [pads_in_order $pads_south]
if {[llength $unplaced]} {
    error "pads without a place in the ring: $unplaced"
}
puts "pads: west [llength $west], east [llength $east], north [llength $north], south [llength $south]"

make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset [expr {$bondpad_size + $sealring_offset}]

place_pads -row IO_WEST $west
place_pads -row IO_EAST $east
place_pads -row IO_NORTH $north
place_pads -row IO_SOUTH $south
place_corners sg13g2_Corner

# pads stand apart and every gap gets an I/O filler, since some supply pads break the kit's rules where they abut
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_filler_cells
}
connect_by_abutment
global_connect
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bondpad_size}]] $pad_instances
remove_io_rows

# macros
proc macro_instances {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc place_ram {name x y orientation} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set inst [[ord::get_db_block] findInst $name]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

set ram [[ord::get_db] findMaster $ram_master]
set strip_width [expr {[$ram getHeight] / double($dbu)}]
set strip_height [expr {[$ram getWidth] / double($dbu)}]

# correlator: the delay RAMs stand on the west core edge from the south, pins facing east (R90), and the window
# RAM lies flat in the north-west corner with its pins facing south (R0), since three strips are taller than the core
set delays [macro_instances $ram_master $corr_delay_pattern]
set window [macro_instances $ram_master $corr_window_pattern]
if {[llength $delays] != 2 || [llength $window] != 1} {
    error "expected two delay RAMs and one window RAM, found: $delays $window"
}
set y $core_y
foreach name $delays {
    place_ram $name $core_x $y R90
    set y [expr {$y + $strip_height + $corr_gap}]
}
# its pin edge lies on a gcell edge, as the fft strips' do, so that the gcell row below it is wholly free
set window_y [expr {floor(($core_y + $core_height - $strip_width) / $gcell_size) * $gcell_size}]
place_ram $window $core_x $window_y R0

# fft buffers: four strips a row in two facing pairs, pins facing the pair's channel
set fft [macro_instances $ram_master $fft_pattern]
if {[llength $fft] != 8} {
    error "expected eight fft RAMs, found: $fft"
}
set bank_width [expr {4 * $strip_width + 2 * $fft_channel + $fft_back_gap}]
set bank_x [expr {$core_x + $core_width - $east_column - $bank_width}]
set bank_x [expr {round($bank_x / $site_width) * $site_width}]
set row_b $core_y
set row_a [expr {$core_y + $strip_height + $butterfly_band}]
# Each pin edge lies on a global-route gcell edge, so that the column of gcells beside the pins is wholly free.
# A strip whose pins fall inside a gcell leaves only part of that column, and every wire to its pins crowds it.
proc on_gcell {x} {
    expr {ceil($x / $::gcell_size - 1e-6) * $::gcell_size}
}
set pin_edge [expr {floor(($bank_x + $strip_width) / $gcell_size) * $gcell_size}]
set offsets [list [expr {$pin_edge - $strip_width}]]
set pin_edge [on_gcell [expr {$pin_edge + $fft_channel}]]
lappend offsets $pin_edge
set pin_edge [on_gcell [expr {$pin_edge + 2 * $strip_width + $fft_back_gap}]]
lappend offsets [expr {$pin_edge - $strip_width}]
set pin_edge [on_gcell [expr {$pin_edge + $fft_channel}]]
lappend offsets $pin_edge
if {$pin_edge + $strip_width > $core_x + $core_width - $east_column + $gcell_size} {
    error "the fft bank reaches into the east column"
}
set orientations {R90 R270 R90 R270}
foreach index {0 1 2 3} {
    set x [lindex $offsets $index]
    place_ram [lindex $fft $index] $x $row_a [lindex $orientations $index]
    place_ram [lindex $fft [expr {$index + 4}]] $x $row_b [lindex $orientations $index]
}

# pilot RAM unrotated on the north core edge, pins facing south into the band
set pilot [macro_instances $pilot_master *]
set pilot_height [expr {[[[ord::get_db] findMaster $pilot_master] getHeight] / double($dbu)}]
place_ram [lindex $pilot 0] [expr {$core_x + $pilot_x}] [expr {$core_y + $core_height - $pilot_height}] R0

# rows beside and under the macros, and a keep-out of the same halo, since global placement sees no cut rows
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
        [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}

# fft channel mouths
# The buses of both strips of a channel turn into the butterfly band at its mouth, so cells there are held to
# a lower density, and the strip corners beside the mouth are kept free, to leave vertical tracks for them
set fft_boxes [lmap name $fft {[$block findInst $name] getBBox}]
foreach row [list $row_a $row_b] {
    set row_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} \
        [lmap box $fft_boxes {expr {abs([$box yMin] / double($dbu) - $row) < 1.0 ? $box : [continue]}}]]
    set edge [expr {$row == $row_a ? $row : $row + $strip_height}]
    set inner [expr {$row == $row_a ? $edge - $mouth_depth : $edge + $mouth_depth}]
    foreach left [lrange $row_boxes 0 end-1] right [lrange $row_boxes 1 end] {
        set west [expr {[$left xMax] / double($dbu)}]
        set east [expr {[$right xMin] / double($dbu)}]
        if {$east - $west < $fft_channel / 2} continue
        create_blockage -region [list $west [expr {$edge - $mouth_depth}] $east [expr {$edge + $mouth_depth}]] \
            -max_density $mouth_density
        foreach {corner_west corner_east} [list [expr {$west - $mouth_corner}] $west $east [expr {$east + $mouth_corner}]] {
            create_blockage -region [list $corner_west [expr {min($edge, $inner)}] $corner_east [expr {max($edge, $inner)}]]
        }
    }
}

# back-to-back strips
# the gap between them is left to neither cells nor wires, because wires through it crowd its ends
foreach row [list $row_a $row_b] {
    set row_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} \
        [lmap box $fft_boxes {expr {abs([$box yMin] / double($dbu) - $row) < 1.0 ? $box : [continue]}}]]
    foreach left [lrange $row_boxes 0 end-1] right [lrange $row_boxes 1 end] {
        if {[$right xMin] - [$left xMax] > round($fft_channel / 2 * $dbu)} continue
        foreach layer {Metal1 Metal2 Metal3 Metal4} {
            odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$left xMax] [$left yMin] \
                [$right xMin] [$left yMax]
        }
    }
}

# root clock gates in a row at the centre of the north band, below the clk_sys pad
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_cell && [string match *.u_gate [$inst getName]]} {
        lappend gates $inst
    }
}
set gate_pitch 9.6
set gate_row [expr {round(($core_height - 40.0) / $row_height)}]
set gate_y [expr {$core_y + $gate_row * $row_height}]
set gate_x [expr {$core_x + round(($core_width / 2 - [llength $gates] * $gate_pitch / 2) / $site_width) * $site_width}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    $inst setOrient [expr {$gate_row % 2 ? "MX" : "R0"}]
    $inst setLocation [expr {round($gate_x * $dbu)}] [expr {round($gate_y * $dbu)}]
    $inst setPlacementStatus FIRM
    set gate_x [expr {$gate_x + $gate_pitch}]
}
puts "root clock gates placed: [llength $gates]"

save_checkpoint 1_floorplan
