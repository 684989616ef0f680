source flow/load.tcl
load_checkpoint 5_scan_stitch
set_dont_use $dont_use_cells
load_timing constraints/func.sdc

# slew, capacitance and fanout, the scan_en tree included, now that every cell has a place
repair_design

detailed_placement
check_placement -verbose

save_checkpoint 6_detail_place
