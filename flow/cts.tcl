source flow/load.tcl
load_checkpoint 6_detail_place
set_dont_use $dont_use_cells
load_timing constraints/func.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc pad_pin {port pin} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set found [[$iterm getInst] findITerm $pin]
        if {$found ne "NULL"} {
            return $found
        }
    }
    error "port $port reaches no pad with pin $pin"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# demod leaves
# The output registers and the demod_clk pad share one parent buffer, so that the forwarded clock and its data
# differ only by their leaves. Each output register is found behind its pad, through the scan-out mux and buffers.
set adc_root [[pad_pin adc_clk p2c] getNet]
set demod_sinks {}
foreach port [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
    if {![regexp {^demod_[iq]\[\d+\]$} $port]} continue
    set iterm [pad_pin $port c2p]
    while {1} {
        set driver [driver_of [$iterm getNet]]
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} break
        set iterm [$inst findITerm [expr {[string match sg13g2_mux2_* $master] ? "A0" : "A"}]]
        if {$iterm eq "NULL"} {
            error "$port: no output register behind $master [$inst getName]"
        }
    }
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] ne $adc_root} {
        error "$port: register [$inst getName] is not on the adc_clk root net"
    }
    lappend demod_sinks [list $port $clock_pin]
}
set clock_pad [pad_pin demod_clk c2p]
if {[$clock_pad getNet] ne $adc_root} {
    error "demod_clk pad is not on the adc_clk root net"
}

# registers in leaves of at most four by height, the clock pad on a leaf of its own
# Leaves of seven registers reached 154 ps of clock slew at typical, against 150.
set registers {}
foreach sink $demod_sinks {
    set box [[[lindex $sink 1] getInst] getBBox]
    lappend registers [list [expr {([$box yMin] + [$box yMax]) / 2}] [lindex $sink 1]]
}
set registers [lmap entry [lsort -integer -index 0 $registers] {lindex $entry 1}]
set leaves {}
set leaf_count [expr {([llength $registers] + 3) / 4}]
for {set index 0} {$index < $leaf_count} {incr index} {
    set first [expr {$index * [llength $registers] / $leaf_count}]
    set last [expr {($index + 1) * [llength $registers] / $leaf_count - 1}]
    lappend leaves [lrange $registers $first $last]
}
lappend leaves [list $clock_pad]

proc place_at {inst iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $iterms]
    set core [[ord::get_db_block] getCoreArea]
    set margin [expr {20 * $::dbu}]
    set x [expr {min(max($x / $count, [$core xMin]), [$core xMax] - $margin)}]
    set y [expr {min(max($y / $count, [$core yMin]), [$core yMax] - $margin)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set clock_buffer [$db findMaster sg13g2_buf_8]
set parent [odb::dbInst_create $block $clock_buffer demod_clock_parent]
set parent_net [odb::dbNet_create $block demod_clock_parent_out]
$parent_net setSigType CLOCK
[$parent findITerm A] connect $adc_root
[$parent findITerm X] connect $parent_net
set leaf_inputs {}
set index 0
foreach loads $leaves {
    set leaf [odb::dbInst_create $block $clock_buffer demod_clock_leaf_$index]
    set leaf_net [odb::dbNet_create $block demod_clock_leaf_${index}_out]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $parent_net
    [$leaf findITerm X] connect $leaf_net
    foreach load $loads {
        $load disconnect
        $load connect $leaf_net
    }
    place_at $leaf $loads
    lappend leaf_inputs [$leaf findITerm A]
    puts "demod leaf $index: [llength $loads] sinks"
    incr index
}
place_at $parent $leaf_inputs
set_dont_touch [get_cells demod_clock_*]
set_dont_touch [get_nets demod_clock_*]

# clock trees
# Leaves take eight sinks at most, the kit's fanout limit. A bound on the distance between buffers is left out,
# because it made the tree pad its branches with delay chains. Options that only one tool knows come from its hook.
set tree_options {}
if {[file exists tools/hooks/cts.tcl]} {
    source tools/hooks/cts.tcl
}
clock_tree_synthesis -sink_clustering_size 8 {*}$tree_options

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $rc_script
estimate_parasitics -placement

detailed_placement
check_placement -verbose

report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns

save_checkpoint 7_cts
