include = "signoff/tpsmon_compact.limits.toml"
# release 1.1.1's sources, as make eco1_src writes them, on the compact die
design = "build/tpsmon_eco1/src/design.json"

# Every tool's time-out at twice its default, as for release 1.1, whose bench this level runs: the longest
# gate-level run, lockloss on the final netlist, took 1,073 s of one core alone against the default 20 minutes.
patience = 2

[files]
synth = "build/tpsmon_compact/synth.v"
def = "build/tpsmon_compact/final.def"
gds = "build/tpsmon_compact/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# pad views for each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the RAMs' own model, which can stick a read-data bit for BIST runs, around the kit's core model
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/sram_models.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_models.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# the kit's cell views plus its pads and bond pads, which a routed DEF of the chip names
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# the board loads lie above the output pads' Liberty limits (2.1 pF at slow) but inside their delay tables, so
# the pads' outside pins are held to the tables' range
[[timing.macro_pin]]
name = ["u_pad_demod_clk/pad", "u_pad_demod_i_*/pad", "u_pad_demod_q_*/pad", "u_pad_wake_n/pad"]
reason = "the 10 pF board load lies inside the output pad's delay tables, which reach 15 pF"

[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad"]
reason = "spi_miso carries an 8 pF board load, inside the three-state pad's delay tables, which end at 10 pF"

# clock-domain crossings, by scheme
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.*"]
modes = ["func"]
reason = "spi_sclk runs only inside frames, so its registers take rst_n raw; a frame that meets a reset is never executed, because rst_n clears frame_valid, a reset while spi_cs_n is low sets frame_stale until the frame's next rising edge, and frame_valid can be set only at a frame's first edge with frame_stale clear"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset asserts at once and is released through a two-stage synchronizer on clk_sys and on adc_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_capture.flag_q", "u_core.u_register_file.ack_q", "u_core.u_spi_slave.rd_toggle_q", "u_core.u_spi_slave.wr_toggle_q"]
reason = "the sample flag, the SPI write and read-request toggles and the read acknowledge toggle each cross through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc_capture.cap_i_q", "u_core.u_adc_capture.cap_q_q"]
reason = "the held sample is taken on the edge of the synchronized sample flag and stays still for a whole adc_clk period around it"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.req_addr_q", "u_core.u_spi_slave.req_wdata_q"]
reason = "the held address and data are taken on the edge of the synchronized write or read-request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_register_file.rd_data_q"]
reason = "the held read data is loaded into the shift register only when the synchronized acknowledge matches the request toggle"

# scan is stitched after the first placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flip-flops, the scan_en tree and the scan-out multiplexers in front of the demod pads are added by the layout flow; test_mode also selects the reset synchronizers, so its test-mode path is covered by the scan shift simulation and not by this comparison"
