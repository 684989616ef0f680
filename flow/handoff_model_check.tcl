set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
read_liberty $out/tpsmon_chip_$corner.lib
read_verilog $out/board.v
link_design board

# the model under the constraints that it was written from
set ::clock_tree_built 1
read_sdc $out/liberty_$corner.sdc
source flow/handoff_ports.tcl
write_port_slacks $out/model_$corner.txt

# Every port against the flat chip, clock by clock, with the same check on both sides. The model may be pessimistic
# by the common path of the launch clock and demod_clk, whose reconvergence pessimism it can no longer remove
# (0.13 ns at slow), and never optimistic.
set optimism 0.05
set pessimism 0.15
foreach side {flat model} {
    set $side {}
    set file [open $out/${side}_$corner.txt]
    foreach line [split [string trim [read $file]] \n] {
        dict set $side [lrange $line 0 1] [lrange $line 2 5]
    }
    close $file
}

set misses 0
set compared 0
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
    if {![dict exists $flat $key] || ![dict exists $model $key]} {
        set where [expr {[dict exists $flat $key] ? "the flat chip" : "the model"}]
        puts "FAIL [join $key]: in the port slacks of $where only"
        incr misses
        continue
    }
    foreach side {setup hold} {flat_slack flat_role} [dict get $flat $key] {model_slack model_role} [dict get $model $key] {
        if {$flat_slack eq "-" && $model_slack eq "-"} {
            continue
        }
        if {$flat_slack eq "-" || $model_slack eq "-" || $model_slack > $flat_slack + $optimism
            || $model_slack < $flat_slack - $pessimism || $flat_role ne $model_role} {
            puts "FAIL [join $key] $side: flat $flat_slack ns ($flat_role), model $model_slack ns ($model_role)"
            incr misses
        } else {
            incr compared
        }
    }
}
puts "model $corner: $compared port slacks agree with the flat chip, $misses do not"
if {$misses > 0 || $compared == 0} {
    exit 1
}
