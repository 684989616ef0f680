source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def build/tpsmon_eco1/final.def

# the cells of the ECO and the window around them
set block [ord::get_db_block]
set eco_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match eco1_* $name] || [string match {u_core.u_register_file.control\\\[6\\\]*} $name] \
        || [string match {u_core.u_register_file.events\\\[6\\\]*} $name]} {
        lappend eco_cells $inst
    }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set x0 1e9
set y0 1e9
set x1 0
set y1 0
foreach inst $eco_cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {30 * $dbu}]
set window [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
    expr {$value / double($dbu)}
}]
puts "eco1 picture: [llength $eco_cells] cells in $window"

proc draw {window cells} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    foreach name $cells {
        gui::highlight_inst $name 0
    }
    save_image -resolution 0.25 -area $window [file normalize build/tpsmon_eco1/eco_cells.png]
}

set names [lmap inst $eco_cells {$inst getName}]
gui::show [list draw $window $names] false
