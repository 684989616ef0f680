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

# macro places for the floorplan check: pattern, master, count, orientations, core edges
set macro_places [list \
    [list $corr_delay_pattern $ram_master 2 R90 west] \
    [list $corr_window_pattern $ram_master 1 R0 {north west}] \
    [list $fft_pattern $ram_master 8 {R90 R270} {}] \
    [list * $pilot_master 1 R0 north]]

# starting utilization, a departure from the statement of work's 53%
set start_utilization 67.7
# the released 3 points are 0.21 mm2 of standard cells, which is 3.8 points of this core
set start_utilization_tolerance 3.8

# power grid: Metal5 straps across the RAMs that lie flat
set flat_strap_pitch 15.12
set flat_strap_offset 5.0

# ECO stage: sign-off measures the slew of the scan enable's and test mode's trees, which the SDCs' case analysis
# holds constant and this timer then leaves without a slew; their case analysis is lifted while loads are repaired.
# On a scan enable net sign-off read 2.58 ns where the ECO's own extraction gave 2.16 ns, 19% less, so loads
# are repaired with a slew margin of 25%.
set eco_case_ports {scan_en test_mode}
set eco_slew_margin 25

# GDS fill: with the released fill the compact die stays under the kit's global densities of GatPoly (15%) and
# Metal2 (35%): its density deck read 13.27% and 34.07%, since less area lies open outside the rows and the pad
# ring takes a larger share of the die
set gatpoly_fill_over_activ 1
set dense_metal_fill {Metal2}
