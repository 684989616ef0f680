# TPS monitor

A DVB-T standby receiver front end in IHP SG13G2, one flat level named `tpsmon`. It forwards the tuner's 10-bit I and Q samples from the west pads to the demodulator on the east pads, and on its 103 MHz core clock it finds symbol timing and frequency, transforms each symbol, tracks the continual pilots and decodes the TPS block. It pulls wake_n low when selected TPS fields change, so that the demodulator can stay powered down until then. An SPI slave sets the modes, reads status, injects test TPS bits and runs memory BIST over twelve SRAM macros. The die is 3,352 um square with a 71-pad ring.

![routed chip](doc/images/routed.png)

The routed chip of release 1.0.2: the pad ring, the correlator's three RAM strips along the west core edge, the FFT's two rows of four strips with the butterfly band between them, and the pilot RAM in the north band. Release 1.1.1 is doc/images/routed_eco1.png.

The part has the same pinout, pad order and port timing in every release. Release 1.0.1 was the frozen design, and release 1.1 was ECO 1 on its routed layout, which reports loss of lock in EVENTS[6], can wake the host on it (CONTROL[6] WAKE_ON_LOSS) and reads CHIP_ID 0x5451 (doc/interface.rst, Loss of lock and Revisions). Releases 1.0.2 (level `tpsmon`) and 1.1.1 (level `tpsmon_eco1`) are those two with a repair of three defects, each laid out again from synthesis, and they replace them. Release 1.2 (level `tpsmon_compact`) puts release 1.1.1 on a compact die of 3,050 um; it is not signed off. Each release's status below stands by its own commit.

## Releases 1.0.2 and 1.1.1

**Status: release 1.0.2 is signed off at commit 6015831 (run 144), and release 1.1.1 at commit d73f13b on the layout that commit 6015831 builds (run 145). Every project check passes on both layouts.**

The repair mends three defects of releases 1.0.1 and 1.1 (doc/specification.rst, Revisions):

- A write or read frame that a chip reset overlapped before its first rising edge was executed. A reset while spi_cs_n is low now sets frame_stale, in the kit's flip-flop with both an asynchronous set and clear, and a frame is valid only if frame_stale is clear at its first edge.
- A stop during a sample left the CORDIC busy, and the next start put that old sample out. The front branch now has a run level with the two-cycle hold of the other branches, in which the rotator empties.
- A warm start, or a start after a reset, a soft reset or idle, could open its first window up to 12 periods after TIMING_SET. The FFT engine now compares the target with the count of the last sample that the chip received.

The repair is one patch for each release in eco/ (tpsmon_repair.patch on the released sources, tpsmon_eco1_repair.patch after ECO 1's patch), which make applies to copies of the sources under build/tpsmon/src and build/tpsmon_eco1/src. It changes no register or pin, and CHIP_ID stays 0x5450 and 0x5451. Both levels are synthesized and laid out with the released floorplan, grid and stage scripts. ECO 1's layout scripts (flow/eco1_edit.tcl, eco1_route.tcl, eco1_final.tcl and eco1_picture.tcl) are kept but no longer run; `make eco1_final` runs them at commit 9730d73. The chip bench gained the tests spi_reset_frame, stop_restart and warm_after_idle, which fail on releases 1.0.1 and 1.1 and pass on releases 1.0.2 and 1.1.1, on the RTL and on the routed netlists (run 143). A new project check, preset_clear, times the end of an SPI frame through the registers' clear arcs, which no timing run did before.

The figures come from the layouts that commits 6015831 and later build (final DEFs c70852e19095 and 8275bc8365b2) and from runs 143 to 145, each named in its row (runs/144_repair_signoff_tpsmon.rst, runs/145_repair_signoff_eco1.rst).

| Target | Limit | Release 1.0.2 | Release 1.1.1 | Run | State |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed | runs/144, runs/145 | met |
| setup, every mode and corner, 5% OCV | 0 ns | +1.320 ns (func, slow), +2.178 ns (shift, slow) | +0.906 ns (func, slow), +2.761 ns (shift, slow) | sign-off slack | met |
| hold, every mode and corner | 0 ns | +0.082 ns (fast), +0.233 ns (slow) | +0.075 ns (fast), +0.234 ns (slow) | sign-off slack | met |
| end of an SPI frame, through the clear arcs | 0 ns hold, every corner | +0.927 ns (fast) | +0.971 ns (fast) | check preset_clear | met |
| clock skew at port registers, port skew, clock slew | the limits file | 0.327 ns, 0.141 ns, 70 ps | 0.356 ns, 0.136 ns, 73 ps | sign-off clocks, sdc | met |
| output loads | 10 pF on the east outputs and wake_n, 8 pF on spi_miso | within the pads' tables | the same | sign-off electrical | met |
| 8K transform | at most 95,000 cycles | 53,341 cycles | 53,341 cycles | bench fft8k | met |
| die area | at most 11,235,904 um2 | 11,235,904 um2 (3,352 um square) | the same, and release 1.0.2's pins, pin order and outline | sign-off goals, frozen | met |
| standard-cell size | about 32,000 placed instances | 46,069 synthesized, 58,980 routed | 46,534 synthesized, 59,152 routed | synthesis and final logs | 84% and 85% over the plan with FFT_BUTTERFLIES = 1 (doc/specification.rst, RTL freeze) |
| bench, coverage, gate-level runs | sign-off bars | pass; 98.6% of lines, 97.9% of branches; 24 of 24 | the same; 24 of 24 | sign-off | met |
| gate-level margin | the longest run within two thirds of its time-out | final lockloss 1,061.5 s of 2,400 s (44.2%) inside the sign-off run | final lockloss 1,323.2 s (55.1%) inside the loaded sign-off run; release 1.1's took 1,073 s alone (run 134) | runs/144_gatesim_tpsmon.csv, flow/gatesim_times.py | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off mutants | met, survivors 31 and 108 as before |
| equivalence with the RTL | proof | equiv and rtl pass (509 of 25,439 compare points on random cycles); the project's job proves the routed netlist | equiv and rtl pass (513 of 25,445 on random cycles); the project's job proves the routed netlist | sign-off, check equivalence_routed | met |
| tracking / acquisition, idle / acquisition standard-cell power | at most 65%, 15% | 57.9%, 4.6% | 58.0%, 4.2% | check power | met |
| flip-flops behind clock gates, SRAM enables | at least 90%; none in idle, none to the correlator in tracking | 97.5% of 7,371; none and none | 97.6% of 7,373; none and none | check power | met |
| pass-through latency, adc_clk skew | at most 4 sample clocks, 0.8 ns | 2, 0.420 ns | 2, 0.425 ns | check adc_skew | met |
| static IR drop | 1.6% at acquisition power | 0.37% on VDD, 0.50% on VSS | 0.33% on VDD, 0.48% on VSS | sign-off ir | met |
| LVS, antennas, DRC | none | LVS 26 of 26, none, none | LVS 26 of 26, none, none | sign-off lvs, antenna, drc | met |
| scan, four-state reset, BIST on the final netlist, TopMetal2 spacing, layers | as released | 7,371 flip-flops on 20 chains, all shift; no unknown control output; BIST passes; 0 TM2.bR places; no signal above Metal5 | 7,373 flip-flops on 20 chains, all shift; the same | checks scan_shift, reset_x, bist_netlist, tm2, layers | met |
| the three defects | tests fail on 1.0.1 and 1.1, pass after the repair | pass on the RTL and the routed netlist | pass on the RTL and the routed netlist | runs/143 | met |
| hand-off views and reports | every view read back, models agree with the flat chip; the power, IR and BIST reports | 94 of 94 model slacks at each corner; runs/144_*_report.txt | the same, LEF and pinout equal to release 1.0.2's; runs/145_*_report.txt | make handoff_part, make reports, runs/145_handoff_compare.txt | met |
| run time and memory of a level's sign-off and project checks | fit beside the next level's sign-off | 89.8 minutes, peak 29.1 GiB | 99.3 minutes, peak 31.2 GiB | flow/peak_mem.py | met |

Open for releases 1.0.2 and 1.1.1, each also a row of tb/pending:

- preset_clear reports the setup of the whole chip with the clear arcs timed and does not judge it. With the chip reset's own paths left out, 144 endpoints remain negative at slow on release 1.0.2 (-1.542 ns) and 319 on release 1.1.1 (-3.746 ns), every one from the assertion of the soft reset into the enable of a clock gate in the datapath that the same reset holds. Whether the RAM clocks behind those gates matter during a soft reset was not traced.
- stop_restart reads three flip-flops of the rotator by name, so sign-off's bench, its gate-level runs, mutants and coverage cannot take it. tests/repair_tests.sh runs it, in CI on the RTL of both levels and in run 143 on the routed netlists.
- The bench's twelve runs took 43 s and 53 s in sign-off (runs 144 and 145), over the 40 s at which sign-off notes that gatesim and mutants slow down, since the spi and modes runs carry two of the tests of the repair.
- CI passed 40 of 40 steps at commit 8db3050 in 1,672 s from a clean clone, and took 1,729 s beside a sign-off run at commit 6015831, against its aim of 20 minutes. The repaired copies' unit tests and model checks and the tests of the repair add about 5 minutes.
- Releases 1.0.1 and 1.1 keep their three defects. They are no longer built, and the interface manual says where they differ (doc/interface.rst, Revisions).
- The older open items of releases 1.0.1 and 1.1 hold for the repaired releases as well: a warm start into a wrong window is not certain to be reported (review row E1), the pilot loss route runs at 2 of 4 settings in the chip bench, FFT_HOLD in tracking is not run, release 1.1.1's mutants and coverage are left out of CI, the masked equivalence of release 1.1.1 rests on the unit test release_equivalence, survivors 31 and 108, the rtl check's random compare points, the SRAM and pad power estimates, and func-only timing models. The compact part's hand-off views (run 140) are of its layout before the repair.

## Release 1.2

**Status: sign-off passed (run 146, commit b57ea11); the project checks and hand-off views of this layout are not yet made.** Release 1.2 is release 1.1.1 on a compact die of 3,050 um square (9.30 mm2, 17% less than 3,352 um), for a cheaper package-compatible part: release 1.1.1's sources as make writes them, laid out from synthesis on a floorplan and grid of its own (flow/compact/, doc/floorplan.rst, Compact die (release 1.2)). Its starting utilization is 67.7%, a departure by design from the statement of work's 53%, which releases 1.0.1 and 1.1 keep (design review C1). No RTL change was needed. The first arrangement met every trial criterion set before it ran and routed without a violation (run 136), and every project check passes on it (run 138), but its first whole sign-off run was cut short with 25 checks passed and DRC, the mutants and the die-area goal unfinished (run 141), so it has no verdict. The figures in the table below come from the layout that commit 504da00 builds (final DEF 2cb710a1d0fa) from release 1.1's sources, before the repair, except the last two rows. On release 1.1.1's layout, a clean checkout of commit 96b88db failed `make signoff` on the slew of six scan-enable pins (2.58 ns at slow against 2.507 ns) and on the global densities of GatPoly and Metal2 (13.27% and 34.07% against 15% and 35%). Since commit b57ea11 the level's ECO stage repairs the scan_en and test_mode trees with their case analysis lifted, and its GDS lays GatPoly fill over the Activ fill and denser Metal2 fill (doc/floorplan.rst, Compact die, Fill and ECO stage). On that layout (final DEF d571f24091a2) the whole sign-off run gave SIGNOFF PASS with 29 checks (run 146: setup +0.680 ns, hold +0.079 ns, IR 0.51%, DRC 3 of 3, LVS 26 of 26, gate-level runs 24 of 24), and the kit's density deck alone reads 21.06% GatPoly and 35.94% Metal2.

![routed compact die](doc/images/compact_routed.png)

The compact die: the two correlator delay RAMs stand on the west core edge, the window RAM lies flat in the north-west corner above them, and the FFT bank keeps its inner geometry in the south-east, with a 130 um passage between the window RAM and the bank. The placed die is doc/images/compact_placed.png.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| die area | at most 9,302,500 um2 | 9,302,500 um2 (3,050 um square) | sign-off figures, runs/136 | met by the layout, goal not yet judged |
| starting utilization | the level's 67.7% +- 3.8, beside the statement of work's 53% | 67.7% (floorplan), 70.5% (detailed placement) | checks utilization and floorplan, runs/138, runs/139 | met, a departure from 53% |
| trial criteria: global-route overflow, passage and channels, peak density, west region, slack | set before the first trial | no overflow; passage at most 64.7%, channels at most 97.1%; peak 71.3%; west region 45.2%; setup +0.90 ns after detailed placement | runs/136 | met |
| setup, hold | 0 ns, every mode and corner | +0.553 ns, +0.083 ns | sign-off slack (partial run), runs/136 | met |
| layout checks of sign-off | placement, macros, grid, routing, antenna, parasitics, corners, slack, clocks, electrical, structure | 11 of 11 pass | sign-off --only, runs/136 | met |
| early check of the placed DEF | lock, exceptions, constrained, sdc | 4 of 4 pass | sign-off --early, runs/136 | met |
| tracking / acquisition, idle / acquisition standard-cell power | at most 65%, 15% | 58.1%, 4.3% | checks power, runs/138 | met |
| scan, four-state reset, adc_clk skew, TM2.bR, BIST on the final netlist, layers, equivalence | as release 1.1 | all pass (adc_clk skew 0.378 ns) | checks, runs/138 | met |
| pinout | release 1.1's pads by edge, order, cell and direction | equal; bond pads 151 to 212 um nearer the centre in one cavity | make handoff, runs/140 | met |
| bench, coverage, equivalence, crossings, LVS, power, static IR drop | sign-off bars, IR at most 1.6% | pass; LVS 26 of 26 items, IR 0.33% on VDD and 0.50% on VSS | first whole sign-off run, runs/141 (no verdict) | passed in a run cut short |
| gate-level runs | pass on both netlists from four starts | 24 of 24 | partial sign-off run, runs/141 | met |
| gate-level margin | the longest run within two thirds of its time-out, alone on one core | final lockloss 1,169 s of 2,400 s (48.7%) | runs/141 | met with patience 2 |
| DRC, mutants, die-area goal, whole verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks, on release 1.1.1's layout at b57ea11 (run 141 on release 1.1's layout had been cut short) | runs/146 | met |
| slew, release 1.1.1's layout | Liberty's 2.507 ns at slow | failed at 96b88db (2.58 ns); electrical 19 of 19 at b57ea11 | runs/146 | met |
| global GatPoly and Metal2 density, release 1.1.1's layout | at least 15% and 35% | failed at 96b88db (13.27%, 34.07%); 21.06% and 35.94% at b57ea11, kit density deck | runs/146 | met, sign-off DRC 3 of 3 |

Open for release 1.2:

- A clean checkout's `make signoff` at 96b88db failed the level on slew and two global densities; commit b57ea11 mends them and its layout has SIGNOFF PASS (run 146). The project checks (make checks_compact), the power, IR and BIST reports and the hand-off views have not been made from this layout, and no clean-checkout `make signoff` of the three levels has run since. Its release run, the power, IR and BIST reports of its final netlist, and the clean-checkout `make signoff` of the three levels (about four hours, design review C4; one level's sign-off peaked at 32.4 GiB in run 132) have not been made.
- CI takes about 23 minutes beside a sign-off run (1,354 s at 53a02f7), over its aim of 20.
- The project checks and the hand-off views read the parasitics of a sign-off run with eleven checks (run 136), not of a whole one.
- demod_clk lies 13 um from the middle of the east edge, against 10 um on the released die, within the floorplan check's one pad pitch.

## Releases 1.1 and 1.0.1

Release 1.0.1 was signed off at commit aea1a3f (runs 119 and 120), and both it and release 1.1 at commit 12738ee, with `patience = 2` in their configurations (runs 132 and 133). Both carry the three defects that releases 1.1.1 and 1.0.2 repair. Release 1.1's layout was ECO 1 on the routed database of release 1.0.1 (doc/images/eco1_cells.png shows its 21 cells); `make eco1_final` at commit 9730d73 builds it with final DEF 53d451056ef8, beside release 1.0.1's 13a5766cf4b9. Their tables of targets and figures stand in the README of commit 9730d73, and their records in runs 119 to 134.

## Using it

The tools that the project needs are the sign-off command `signoff` (the project's sign-off; only its SIGNOFF PASS is signed off; configured in signoff/tpsmon.toml, signoff/tpsmon_eco1.toml and signoff/tpsmon_compact.toml with the locked limits of each level), the synthesis, layout, simulation and equivalence tools named in tools/README.rst, OpenROAD, Verilator, Icarus Verilog, Yosys with SymbiYosys and z3 (the mutant proofs), KLayout, Python 3 with NumPy, and ImageMagick's convert. tools/README.rst says which tool runs each step.

| Command | What it does |
|---|---|
| `make test` | everything that CI runs: the model check, the unit tests (the proofs of two mutants among them), the layer check's test layouts, each level's patches on a fresh copy of the released sources, sign-off of lock, design, bench, mutants and coverage on release 1.0.2 and of lock, design and bench on release 1.1.1, the model check and the unit tests of the control units, the rotator and the FFT engine in each copy, the 8K acquisition to a decoded TPS block, the tests of the repair on the RTL of both levels, the resets, spi, bist_fault and lockloss runs of both levels from nine start states, the flow through detailed placement, the equivalence of the placed netlist with the RTL, sign-off's early check on the placed DEF, the placed-design and floorplan checks, both levels' final DEFs rebuilt and compared with the signed-off ones, and on the compact level sign-off's lock and design, the flow through detailed placement, sign-off's early check and the floorplan check, which must fail on two copies with a RAM turned |
| `make gds`, `make eco1_gds` | release 1.0.2 or 1.1.1 from its patched copy of the sources (`make tpsmon_src`, `make eco1_src`) through synthesis to build/tpsmon/final.gds or build/tpsmon_eco1/final.gds, each stage rerun only when the content of its inputs changed |
| `make compact_STAGE` | the compact die of release 1.2 up to a stage (compact_detail_place, compact_global_route, compact_final, compact_gds and the others of the release) in build/tpsmon_compact, with flow/compact/ and the release's other stage scripts; `make compact_congestion`, `make compact_density_6_detail_place` and `make compact_pictures` give its congestion map, cell density by region and pictures |
| `make signoff` | the GDS of the three levels, then one level's sign-off run at a time, each level's project checks beside the next level's sign-off (about four hours; two sign-off runs side by side do not fit in 47 GB); `SIGNOFF_ARGS=--record` records the runs' figures in runs/signoff.csv; `make signoff_tpsmon_compact` (or another level) runs one level and its checks alone |
| `make checks`, `make checks_eco1`, `make checks_compact` | the project's own checks (doc/checks.rst), with the equivalence of the routed netlist, on release 1.0.2, 1.1.1 or 1.2 |
| `make handoff`, `make pinout` | the hand-off views of the three parts in build/handoff, build/handoff_eco1 and build/handoff_compact, the pad table doc/pinout.rst, the check that releases 1.0.2 and 1.1.1 have the same LEF and pinout, and that release 1.2 keeps release 1.1.1's pads by edge, order, cell and direction, from the routed chips after `make signoff` (doc/integration.rst); `make handoff_compare_bad_inputs` shows that comparison failing on seven bad copies |
| `make reports`, `make reports_eco1`, `make reports_compact` | the power of the three workloads, the IR maps and the BIST run on the routed netlist of each release (doc/checks.rst, Reports) |
| `bash tests/released_layouts.sh` | rebuilds the final DEFs of releases 1.0.2 and 1.1.1 and compares their SHA-256 with the signed-off ones (in CI) |
| `bash tests/repair_tests.sh [-n] LEVEL` | the repair's tests spi_reset_frame, stop_restart and warm_after_idle on a level's RTL, and with -n on its routed netlist too |
| `python3 tests/check_faults.py` | runs eight project checks on bad inputs of their own kind, which must fail, and on the good inputs beside them |
| `make path_report`, `make congestion` | the worst path of each timing class, and the congestion map of the channel mouths |
| `python3 model/make_cases.py` | regenerates tests/cases/ |

build/ may be a link to a folder elsewhere, and every result is rebuilt from the committed files.

## Documents

- doc/specification.rst: the design, with its clocks, resets, unit interfaces, the RTL freeze and one chapter per unit (doc/units/)
- doc/interface.rst: ports, SPI frames and registers
- doc/design_review.rst: the review findings and what covers each
- doc/floorplan.rst: die, core, pads, macros and power grid, of the released die and of the compact die
- doc/model.rst: the reference model and the test cases
- doc/checks.rst: the project's own checks
- doc/integration.rst: supplies, resets, clocks, port timing, scan, BIST and the hand-off views (`make handoff`)
- doc/pinout.rst: every pad with its edge, position, cell, bond pad centre and connection, generated from the routed chip (`make pinout`)
- runs/: the run table (runs/runs.csv), the sign-off record (runs/signoff.csv) and a record of each run that decided something
