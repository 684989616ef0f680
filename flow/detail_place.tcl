source flow/load.tcl
load_checkpoint 5_scan_stitch
set_dont_use $dont_use_cells
load_timing constraints/func.sdc

# slew, capacitance and fanout, the scan_en tree included, now that every cell has a place
repair_design

# setup at the slow corner before the tree, so that the tree starts from met paths; pins keep their logic
repair_timing -setup -setup_margin 0.05 -skip_pin_swap

detailed_placement
check_placement -verbose

save_checkpoint 6_detail_place
