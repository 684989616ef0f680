source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}

# One corner a session, because with several corners loaded the fast model takes the slow delays.
set corner $::env(HANDOFF_CORNER)
set typ_libs [list \
    $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_views/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
    $sram_views/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
    $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
set corner_libs [dict create slow_1p08V_125C $slow_libs typ_1p20V_25C $typ_libs fast_1p32V_m40C $fast_libs]
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
set out $::env(HANDOFF_OUT)
read_def $::env(HANDOFF_BUILD)/final.def

# The board's driving cell would count into every arc of the model, so the model is timed from the functional
# constraints without it. The bounds on rst_n and wake_n ignore clock latency, which a model keeps inside its arcs,
# so they are left out as well and the model constraints below time both ports against their clocks instead.
set file [open constraints/func.sdc]
set text [read $file]
close $file
set sdc $out/liberty_$corner.sdc
set file [open $sdc w]
set dropped {}
foreach line [split $text \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        continue
    }
    if {[regexp {^\s*(set_max_delay|set_false_path)\s.*\[get_ports (rst_n|wake_n)\]\s*$} $line -> command port]} {
        lappend dropped "$command $port"
        continue
    }
    puts $file $line
}
set expected {{set_false_path rst_n} {set_false_path wake_n} {set_max_delay rst_n} {set_max_delay wake_n}}
if {[lsort $dropped] ne $expected} {
    close $file
    error "the functional constraints bound rst_n and wake_n otherwise than the model expects: $dropped"
}

puts $file {
# model only: rst_n against every input clock, wake_n against the clk_sys edge that launches it
set input_clocks [get_clocks -filter "is_generated == 0"]
foreach launch $input_clocks {
    set_input_delay 0.0 -clock $launch -add_delay [get_ports rst_n]
    foreach capture $input_clocks {
        if {[get_name $capture] ne [get_name $launch]} {
            set_false_path -from $launch -through [get_ports rst_n] -to $capture
        }
    }
}
set_output_delay 0.0 -clock clk_sys [get_ports wake_n]}
close $file
set ::clock_tree_built 1
read_sdc $sdc

# no exception may be left on rst_n or wake_n but the model's own false paths between clocks
write_sdc $out/liberty_$corner.written.sdc
set file [open $out/liberty_$corner.written.sdc]
set written [regsub -all {\\\n\s*} [read $file] " "]
close $file
set exceptions [regexp -all -inline -line \
    {^set_(?:max_delay|min_delay|false_path|multicycle_path)\s.*\{(?:rst_n|wake_n)\}.*$} $written]
set model_paths [lsearch -all -inline -regexp $exceptions \
    {^set_false_path -from \[get_clocks \{\w+\}\] -through \[get_ports \{rst_n\}\] -to }]
if {![llength $model_paths] || [llength $model_paths] != [llength $exceptions]} {
    error "the model constraints keep other exceptions on rst_n or wake_n: [join $exceptions {; }]"
}

read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${top}_$corner $out/liberty_$corner.lib

# the check of every path from each input against each clock, from which the model's check arcs take their type
set file [open $out/roles_$corner.txt w]
foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
    set roles {}
    set ends [find_timing_paths -from [get_ports $port] -path_delay min_max -group_path_count 100000 \
        -endpoint_path_count 1]
    foreach end $ends {
        set target [$end target_clk]
        dict lappend roles [expr {$target in {"" NULL} ? "none" : [get_name $target]}] [$end check_role]
    }
    dict for {clock list} $roles {
        puts $file "$port $clock [lsort -unique $list]"
    }
}
close $file

# port slacks of the flat chip, which the model must reproduce when it is read back
source flow/handoff_ports.tcl
write_port_slacks $out/flat_$corner.txt
