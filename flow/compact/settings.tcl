# release 1.2: the compact die, over the settings of the released chip
set build_dir build/tpsmon_compact
set backend_dir build/tpsmon_compact/backend
set picture_dir build/tpsmon_compact/flow
set thread_count 4

# floorplan
set die_side 3050.0
set core_side [expr {$die_side - 2 * 355.28}]
set core_margin [expr {($die_side - $core_side) / 2}]

# the delay RAMs stand in the west column, the window RAM lies flat in the north-west corner
set corr_delay_pattern *u_delay*_ram*
set corr_window_pattern *u_window_ram*
set pilot_x 1560.0

# power grid: Metal5 straps across the RAMs that lie flat
set flat_strap_pitch 15.12
set flat_strap_offset 5.0
