include = "signoff/tpsmon.limits.toml"
design = "design.json"

[files]
synth = "build/tpsmon/synth.v"
def = "build/tpsmon/final.def"
gds = "build/tpsmon/final.gds"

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

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# the kit's cell views plus its pads and bond pads, which a routed DEF of the chip names
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# every output carries the 10 pF board load, above the output pads' Liberty limits (2.1 pF at slow) but inside
# their delay tables (up to 15 pF), so the pads' outside pins are held to the tables' range
[[timing.macro_pin]]
name = ["u_pad_demod_clk/pad", "u_pad_demod_i_*/pad", "u_pad_demod_q_*/pad", "u_pad_spi_miso/pad", "u_pad_wake_n/pad"]
reason = "the 10 pF board load lies inside the pad's delay tables, which reach 15 pF"
