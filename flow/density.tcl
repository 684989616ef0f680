source flow/load.tcl
set stage [expr {[info exists ::env(DENSITY_STAGE)] ? $::env(DENSITY_STAGE) : "6_detail_place"}]
load_checkpoint $stage

# cell area over free row area in squares of 50 um; a square with less than half its area in rows is left out,
# since a sliver of rows beside a macro reads full with one cell
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set bin [expr {50 * $dbu}]
set limit 0.90
set die [$block getDieArea]
set columns [expr {[$die xMax] / $bin + 1}]

proc add_area {array_name x0 y0 x1 y1} {
    upvar $array_name area
    set bin $::bin
    for {set bx [expr {$x0 / $bin}]} {$bx <= ($x1 - 1) / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= ($y1 - 1) / $bin} {incr by} {
            set w [expr {min($x1, ($bx + 1) * $bin) - max($x0, $bx * $bin)}]
            set h [expr {min($y1, ($by + 1) * $bin) - max($y0, $by * $bin)}]
            if {$w > 0 && $h > 0} {
                set key [expr {$by * $::columns + $bx}]
                if {[info exists area($key)]} {
                    set area($key) [expr {$area($key) + double($w) * $h}]
                } else {
                    set area($key) [expr {double($w) * $h}]
                }
            }
        }
    }
}

foreach row [$block getRows] {
    set box [$row getBBox]
    add_area rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match sg13g2_fill_* [$master getName]]} continue
    set box [$inst getBBox]
    add_area cells [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr cell_count
}

set squares {}
foreach key [array names rows] {
    if {$rows($key) < 0.5 * $bin * $bin} continue
    set used [expr {[info exists cells($key)] ? $cells($key) : 0.0}]
    lappend squares [list [expr {$used / $rows($key)}] [expr {($key % $columns) * 50}] [expr {($key / $columns) * 50}]]
}
set squares [lsort -real -decreasing -index 0 $squares]
set over 0
foreach square $squares {
    if {[lindex $square 0] > $limit} {
        incr over
    }
}
puts "density: $stage, $cell_count cells, [llength $squares] squares of 50 um"
foreach square [lrange $squares 0 9] {
    lassign $square ratio x y
    puts [format "density: %.1f%% at x %d to %d, y %d to %d um" [expr {100 * $ratio}] $x [expr {$x + 50}] $y [expr {$y + 50}]]
}
puts [format "peak density %.1f%%, %d squares above %.0f%%" [expr {100 * [lindex $squares 0 0]}] $over [expr {100 * $limit}]]

# average density of named regions, "NAME X0 Y0 X1 Y1" in um, separated by semicolons
if {[info exists ::env(DENSITY_REGIONS)]} {
    foreach region [split $::env(DENSITY_REGIONS) ";"] {
        lassign $region name x0 y0 x1 y1
        set row_area 0.0
        set cell_area 0.0
        foreach row [$block getRows] {
            set box [$row getBBox]
            set w [expr {min([$box xMax], $x1 * $dbu) - max([$box xMin], $x0 * $dbu)}]
            set h [expr {min([$box yMax], $y1 * $dbu) - max([$box yMin], $y0 * $dbu)}]
            if {$w > 0 && $h > 0} {
                set row_area [expr {$row_area + double($w) * $h}]
            }
        }
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isCore] || [string match sg13g2_fill_* [$master getName]]} continue
            set box [$inst getBBox]
            set w [expr {min([$box xMax], $x1 * $dbu) - max([$box xMin], $x0 * $dbu)}]
            set h [expr {min([$box yMax], $y1 * $dbu) - max([$box yMin], $y0 * $dbu)}]
            if {$w > 0 && $h > 0} {
                set cell_area [expr {$cell_area + double($w) * $h}]
            }
        }
        puts [format "region %s: %.3f mm2 of cells in %.3f mm2 of rows, %.1f%%" $name [expr {$cell_area / $dbu / $dbu / 1e6}] \
            [expr {$row_area / $dbu / $dbu / 1e6}] [expr {$row_area > 0 ? 100 * $cell_area / $row_area : 0}]]
    }
}
