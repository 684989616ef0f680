source flow/load.tcl
load_checkpoint 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# every flip-flop takes its scan twin; the masters differ in pins, so each is made anew under its old name
set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} continue
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    foreach {pin net} $pins {
        [$twin findITerm $pin] connect $net
    }
    incr swapped
}
puts "scan swap: $swapped flip-flops"

# scan_en net inside the pad
set pad_net [[$block findBTerm scan_en] getNet]
set scan_en_net ""
foreach iterm [$pad_net getITerms] {
    set p2c [[$iterm getInst] findITerm p2c]
    if {$p2c ne "NULL"} {
        set scan_en_net [$p2c getNet]
    }
}
if {$scan_en_net eq ""} {
    error "scan_en reaches no input pad"
}

# scan enables of the flip-flops and test enables of the clock gates
set sinks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_sdf* $master] && $master ne $clock_gate_cell} continue
    set sce [$inst findITerm SCE]
    set old [$sce getNet]
    if {$old ne "NULL" && $old ne $scan_en_net} {
        $sce disconnect
    }
    lappend sinks [list [$inst getName] $sce]
}
foreach iterm [$scan_en_net getITerms] {
    if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        if {[lsearch -exact -index 1 $sinks $iterm] < 0} {
            lappend sinks [list [$inst getName] $iterm]
        }
        $iterm disconnect
    }
}
puts "scan enable sinks: [llength $sinks]"

# tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
    }
    if {!$loads} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
}

# buffer tree in name order, so that each leaf serves one module; placement repairs it by location
set buffer [$db findMaster $scan_buffer_cell]
set level 0
set loads [lmap sink [lsort -dictionary -index 0 $sinks] {lindex $sink 1}]
while {[llength $loads] > $scan_fanout} {
    set drivers {}
    for {set first 0} {$first < [llength $loads]} {incr first $scan_fanout} {
        set name scan_en_tree_${level}_[llength $drivers]
        set inst [odb::dbInst_create $block $buffer $name]
        set net [odb::dbNet_create $block $name]
        [$inst findITerm X] connect $net
        foreach load [lrange $loads $first [expr {$first + $scan_fanout - 1}]] {
            $load connect $net
        }
        lappend drivers [$inst findITerm A]
    }
    set loads $drivers
    incr level
}
foreach load $loads {
    $load connect $scan_en_net
}
puts "scan_en tree: $level levels"

save_checkpoint 2_scan_swap
