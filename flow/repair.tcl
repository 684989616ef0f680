source flow/load.tcl
foreach lib $fast_libs {
    read_liberty $lib
}
load_checkpoint 7_cts
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# both modes at the slow and fast corners, with port budgets against the tree
# The scenes come before the constraints, so that the budgets see every corner's tree.
set ::clock_tree_built 1
foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    read_sdc -mode $mode constraints/$mode.sdc
}
source $rc_script
estimate_parasitics -placement

# demod data delay
# The output pads rise slower than they fall, so data that falls while demod_clk rises misses hold at the pins.
# A delay cell between each scan-out mux and its pad covers that and the skew between the demod leaves.
set delay_cell sg13g2_dlygate4sd3_1
foreach term [$block getBTerms] {
    set port [$term getName]
    if {![regexp {^demod_[iq]\[\d+\]$} $port]} continue
    foreach iterm [[$term getNet] getITerms] {
        set c2p [[$iterm getInst] findITerm c2p]
        if {$c2p eq "NULL"} continue
        set name [regsub -all {[\[\]]} $port _]
        set pin [get_pins -of_objects [get_cells [[$c2p getInst] getName]] -filter "name == c2p"]
        insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name ${name}delay -net_name ${name}delay
    }
}
set_dont_touch [get_cells demod_*delay*]

# slew and capacitance of the new cells and the tree
repair_design

# setup at slow, hold at fast and slow
# Hold gets a margin of 0.1 ns, which the kit's SRAM inputs need at the fast corner.
repair_timing -setup
repair_timing -hold -hold_margin 0.1

detailed_placement
check_placement -verbose

save_checkpoint 8_repair

foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -path_delay max -scenes $scene -format end -group_path_count 1
    report_checks -path_delay min -scenes $scene -format end -group_path_count 1
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_clock_latency
report_check_types -max_slew -max_capacitance -max_fanout -violators
