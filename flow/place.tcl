source flow/load.tcl
load_checkpoint 3_pdn
set_dont_use $dont_use_cells
load_timing constraints/func.sdc

global_placement -timing_driven -density $place_density -overflow $place_overflow -pad_left 1 -pad_right 1

save_checkpoint 4_place
