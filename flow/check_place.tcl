source flow/load.tcl
load_checkpoint 4_place
set sdc_file constraints/func.sdc
if {[info exists ::env(CHECK_SDC)]} {
    set sdc_file $::env(CHECK_SDC)
}
set failures {}

# every constraint matches something
set sdc_log $build_dir/check_place_sdc.log
sta::redirect_file_begin $sdc_log
read_sdc $sdc_file
sta::redirect_file_end
set sdc_text [read [open $sdc_log]]
puts $sdc_text
foreach line [split $sdc_text "\n"] {
    if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
        lappend failures "constraint: $line"
    }
}
source $rc_script
estimate_parasitics -placement

# every endpoint is constrained
set setup_log $build_dir/check_place_setup.log
sta::redirect_file_begin $setup_log
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
sta::redirect_file_end
set forwarded {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend forwarded [get_full_name $source]
    }
}
set setup_text [string trim [read [open $setup_log]]]
puts $setup_text
set reading 0
foreach line [split $setup_text "\n"] {
    if {[string match "Warning: There * unconstrained endpoint*" $line]} {
        set reading 1
        continue
    }
    if {[string match "Warning:*" $line]} {
        set reading 0
        lappend failures "check_setup: $line"
        continue
    }
    # a forwarded clock's output port ends the clock, not a data path
    set endpoint [string trim $line]
    if {$reading && $endpoint ne "" && [lsearch -exact $forwarded $endpoint] < 0} {
        lappend failures "unconstrained endpoint $endpoint"
    }
}

# macros inside the core, on the grid, fixed and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set a [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set b [[lindex $macros $second] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
        }
    }
}
puts "macros checked: [llength $macros]"

# every supply pin on a net; the power grid stage checks that the grid is in one piece
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}

# verdict
if {[llength $failures] > 0} {
    foreach failure [lrange $failures 0 40] {
        puts "FAIL $failure"
    }
    puts "placed design check: [llength $failures] failures"
    exit 1
}
puts "placed design check: PASS"
