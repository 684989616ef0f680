source flow/settings.tcl
set netlist [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]

set_thread_count $thread_count
foreach lib $slow_libs {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
set_dont_use $dont_use_cells

# registers keep their source names and polarity, so that sign-off can pair them one by one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# gates on register enables, test enable tied later to scan_en
set_clock_gating -cells $clock_gate_cell

read_rtl -top $top {*}$rtl_files

# the functional constraints time rst_n and test_mode as inputs when this is set
set synthesis 1
read_sdc -read_dir /opt/signoff $sdc_file
# inner stages and hints guide the equivalence checker through the inferred clock gates
synthesize -stages [file rootname $netlist].stages
report_results
report_cell_usage > [file rootname $netlist].cells.txt
write_netlist $netlist
write_hints [file rootname $netlist].hints
