source flow/load.tcl
load_checkpoint 4_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# clock port and edge of a clock pin, traced back through buffers, inverters and clock gates
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_domain {net} {
    global domain_of
    if {[info exists domain_of([$net getName])]} {
        return $domain_of([$net getName])
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPadIn $master]} {
        set port [lindex [[[$inst findITerm pad] getNet] getBTerms] 0]
        set domain [list [$port getName] rise]
    } elseif {[string match sg13g2_inv_* $master]} {
        lassign [clock_domain [[$inst findITerm A] getNet]] port edge
        set domain [list $port [expr {$edge eq "rise" ? "fall" : "rise"}]]
    } elseif {[string match sg13g2_buf_* $master]} {
        set domain [clock_domain [[$inst findITerm A] getNet]]
    } elseif {[string match sg13g2_*lgcp_1 $master]} {
        set domain [clock_domain [[$inst findITerm CLK] getNet]]
    } else {
        error "clock net [$net getName] is driven by $master, which the stitch does not trace"
    }
    set domain_of([$net getName]) $domain
    return $domain
}

proc center {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flip-flops by domain
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
    lassign [center [$inst findITerm CLK]] x y
    dict lappend flops $domain [list [$inst getName] $x $y]
}
dict for {domain members} $flops {
    puts "scan domain $domain: [llength $members] flip-flops"
}

# pad pairs: chain input on the adc pad's core net, chain output into the demod pad
proc pad_iterm {port pin} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set found [[$iterm getInst] findITerm $pin]
        if {$found ne "NULL"} {
            return $found
        }
    }
    error "port $port reaches no pad with pin $pin"
}

set pairs {}
foreach pair $scan_pairs {
    lassign $pair scan_in scan_out
    set source [pad_iterm $scan_in p2c]
    lassign [center $source] x y
    lappend pairs [list $scan_in $scan_out $y]
}

# the listed small domains take the first pairs, clk_sys shares the rest in bands from south to north
set chains {}
set used 0
foreach port $scan_clocks {
    foreach edge {rise fall} {
        if {![dict exists $flops [list $port $edge]]} continue
        set members [lsort -integer -index 1 [dict get $flops [list $port $edge]]]
        lappend chains [list [lindex $pairs $used] $members]
        dict unset flops [list $port $edge]
        incr used
    }
}
if {[dict size $flops] != 1} {
    error "scan domains left for the band chains: [dict keys $flops]"
}
set band_pairs [lsort -real -index 2 [lrange $pairs $used end]]
set members [lsort -integer -index 2 [lindex [dict values $flops] 0]]
set count [llength $band_pairs]
set total [llength $members]
for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set band [lsort -integer -index 1 [lrange $members $first $last]]
    lappend chains [list [lindex $band_pairs $index] $band]
}

# a chain never ends on a synchronizer's first stage, which would make it a capture point from another clock
proc fix_tail {members} {
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index > 0} {incr index -1} {
        if {![string match $::sync_first_stage [lindex $members $index 0]]} break
    }
    if {$index == $last} {
        return $members
    }
    set tail [lindex $members $index]
    return [linsert [lreplace $members $index $index] end $tail]
}

# stitch
set test_mode_net [[pad_iterm test_mode p2c] getNet]
set mux_master [$db findMaster $scan_mux_cell]
set chain_index 0
foreach chain $chains {
    lassign $chain pair members
    lassign $pair scan_in scan_out
    set members [fix_tail $members]
    set previous [[pad_iterm $scan_in p2c] getNet]
    foreach member $members {
        set inst [$block findInst [lindex $member 0]]
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_q_[lindex $member 0]]
            $q connect $previous
        }
    }

    # scan-out mux in front of the output pad
    set c2p [pad_iterm $scan_out c2p]
    set functional [$c2p getNet]
    set name scan_out_mux_$chain_index
    set mux [odb::dbInst_create $block $mux_master $name]
    set out [odb::dbNet_create $block ${name}_out]
    $c2p disconnect
    $c2p connect $out
    [$mux findITerm X] connect $out
    [$mux findITerm A0] connect $functional
    [$mux findITerm A1] connect $previous
    [$mux findITerm S] connect $test_mode_net
    lassign [center $c2p] x y
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 20 * $dbu)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 20 * $dbu)}]
    $mux setLocation $x $y
    $mux setPlacementStatus PLACED

    puts "scan chain $chain_index: $scan_in -> $scan_out, [llength $members] flip-flops"
    incr chain_index
}

save_checkpoint 5_scan_stitch
