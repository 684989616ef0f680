# kit views, used in place
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list \
    $platform/lef/sg13g2_stdcell.lef \
    $platform/lef/sg13g2_io.lef \
    $platform/lef/bondpad_70x70.lef \
    $platform/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
    $sram_views/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef]

# the standard cells come first, since the first library sets the units
set slow_libs [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_views/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
    $sram_views/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set fast_libs [list \
    $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_views/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
    $sram_views/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
    $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
set rc_script $platform/setRC.tcl

set top tpsmon_chip
set build_dir build/tpsmon
set backend_dir build/backend
set picture_dir build/flow
set thread_count 8

# cells kept out of synthesis and repair
set dont_use_cells {
    sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* bondpad_*
    sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
    sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_*
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_*
}
set clock_gate_cell sg13g2_slgcp_1

# floorplan
set die_side 3352.0
set core_side 2641.44
set core_margin [expr {($die_side - $core_side) / 2}]
set pad_depth 180.0
set bondpad_size 70.0
set sealring_offset 70.0
set io_filler_cells {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# pad order as the specification's pad table gives it, west and east from north to south, north and south
# from west to east. A pattern marked descending takes its bits from the highest.
set pads_west {
    *_iovdd_west* *_vdd_west* {*_adc_i_* descending} *_adc_clk {*_adc_q_* ascending} *_vss_west* *_iovss_west*
}
set pads_east {
    *_vdd_east* *_iovdd_east0 {*_demod_i_[5-9] descending} *_iovss_east0 {*_demod_i_[0-4] descending}
    *_demod_clk {*_demod_q_[0-4] ascending} *_iovdd_east1 {*_demod_q_[5-9] ascending} *_iovss_east1 *_vss_east*
}
set pads_north {
    *_test_mode *_scan_en *_wake_n *_rst_n *_iovdd_north* *_vdd_north* *_clk_sys *_vss_north* *_iovss_north*
    *_spi_sclk *_spi_cs_n *_spi_mosi *_spi_miso
}
set pads_south {*_vdd_south0 *_vss_south0 *_vdd_south1 *_vss_south1 *_vdd_south2 *_vss_south2}

# macro rows, in um from the core origin
set ram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set pilot_master RM_IHPSG13_1P_256x32_c2_bm_bist
set corr_pattern *corr*
set fft_pattern *fft*
set corr_gap 110.0
set fft_channel 129.6
# global-route gcells, 15 Metal2 tracks from the die origin
set gcell_size 7.2
set mouth_depth 40.0
set mouth_density 40
set mouth_corner 20.0
# back-to-back strips keep apart, because their Metal2 and N-well next to the shared edge break M2.b and NW.b1 when they abut
set fft_back_gap 4.8
set butterfly_band 300.0
set east_column 130.0
set pilot_x 1760.0
set macro_halo 10.0
# the grid around a macro stops short of the cut rows, so that the rails next to it still meet a strap
set grid_halo 4.0

# power grid
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 4.0
set tm2_width 5.0
set tm2_pitch 75.6
set tm1_width 4.0
set tm1_pitch 75.6
set m5_width 1.6
set m5_core_width 1.6
set m5_core_pitch 37.8
set m5_core_offset 15.12
set ram_strap_pitch 37.8
set ram_strap_offset_east 20.1
set ram_strap_offset_west 10.0

# placement
set place_density 0.62
# placement goes on until 5% of the cell area overlaps, since cells left on the macros at 10% were legalized
# up to 340 um away from their nets
set place_overflow 0.05

# scan, one chain per listed pair for adc_clk and spi_sclk, the rest share clk_sys
set scan_pairs {
    {adc_i[0] demod_i[0]} {adc_i[1] demod_i[1]} {adc_i[2] demod_i[2]} {adc_i[3] demod_i[3]}
    {adc_i[4] demod_i[4]} {adc_i[5] demod_i[5]} {adc_i[6] demod_i[6]} {adc_i[7] demod_i[7]}
    {adc_i[8] demod_i[8]} {adc_i[9] demod_i[9]} {adc_q[0] demod_q[0]} {adc_q[1] demod_q[1]}
    {adc_q[2] demod_q[2]} {adc_q[3] demod_q[3]} {adc_q[4] demod_q[4]} {adc_q[5] demod_q[5]}
    {adc_q[6] demod_q[6]} {adc_q[7] demod_q[7]} {adc_q[8] demod_q[8]} {adc_q[9] demod_q[9]}
}
set scan_clocks {adc_clk spi_sclk}
set scan_mux_cell sg13g2_mux2_2
set sync_first_stage *.stage1*
set scan_buffer_cell sg13g2_buf_8
set scan_fanout 8

# another level's settings over these, for a level with a floorplan of its own
if {[info exists ::env(FLOW_LEVEL_SETTINGS)] && $::env(FLOW_LEVEL_SETTINGS) ne ""} {
    source $::env(FLOW_LEVEL_SETTINGS)
}
