# worst setup and hold slack through each signal port, one line a port and capturing clock, each slack with the check
# that gave it (recovery and removal included), "-" where a side is not timed
proc write_port_slacks {path} {
    set file [open $path w]
    set names [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]
    foreach name [lsort $names] {
        set worst {}
        foreach side {max min} {
            set ends [find_timing_paths -through [get_ports $name] -path_delay $side \
                -group_path_count 100000 -endpoint_path_count 10]
            foreach end $ends {
                set target [$end target_clk]
                set clock [expr {$target in {"" NULL} ? "none" : [get_name $target]}]
                set slack [sta::format_time [$end slack] 2]
                if {![dict exists $worst $clock $side] || $slack < [lindex [dict get $worst $clock $side] 0]} {
                    dict set worst $clock $side [list $slack [string map {" " _} [$end check_role]]]
                }
            }
        }
        if {![dict size $worst]} {
            puts $file "$name - - - - -"
        }
        foreach clock [lsort [dict keys $worst]] {
            set line [list $name $clock]
            foreach side {max min} {
                if {[dict exists $worst $clock $side]} {
                    lappend line {*}[dict get $worst $clock $side]
                } else {
                    lappend line - -
                }
            }
            puts $file [join $line]
        }
    }
    close $file
}
