foreach lib [split $::env(POWER_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
}

foreach {workload saif} $::env(POWER_ACTIVITY) {
    read_saif -scope $::env(POWER_SCOPE) $saif
    puts "workload $workload"
    report_power -digits 6
}
