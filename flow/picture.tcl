source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
set stage $::env(PICTURE_STAGE)
read_def $build_dir/$stage.def

proc draw {stage} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/StdCells/*" visible true
    save_image -resolution 2.0 [file normalize $::picture_dir/$stage.png]

    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Layers/Metal4" visible true
    gui::set_display_controls "Layers/Metal5" visible true
    gui::set_display_controls "Layers/TopMetal1" visible true
    gui::set_display_controls "Layers/TopMetal2" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    save_image -resolution 2.0 [file normalize $::picture_dir/${stage}_grid.png]
}

gui::show "draw $stage" false
