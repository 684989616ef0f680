source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}

proc load_checkpoint {name} {
    read_def $::build_dir/$name.def
}

proc save_checkpoint {name} {
    write_def $::build_dir/$name.def
    write_verilog $::build_dir/$name.v
}

proc load_timing {sdc_file} {
    read_sdc $sdc_file
    source $::rc_script
    estimate_parasitics -placement
}
