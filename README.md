# TPS monitor

A DVB-T standby receiver front end in IHP SG13G2, one flat level named `tpsmon`. It forwards the tuner's 10-bit I and Q samples from the west pads to the demodulator on the east pads, and on its 103 MHz core clock it finds symbol timing and frequency, transforms each symbol, tracks the continual pilots and decodes the TPS block. It pulls wake_n low when selected TPS fields change, so that the demodulator can stay powered down until then. An SPI slave sets the modes, reads status, injects test TPS bits and runs memory BIST over twelve SRAM macros. The die is 3,352 um square with a 71-pad ring.

![routed chip](doc/images/routed.png)

The routed chip: the pad ring, the correlator's three RAM strips along the west core edge, the FFT's two rows of four strips with the butterfly band between them, and the pilot RAM in the north band.

There are three releases of the part, with the same pinout, pad order and port timing. Release 1.0.1 (level `tpsmon`) is the frozen design. Release 1.1 (level `tpsmon_eco1`) is ECO 1 on its routed layout: it reports loss of lock in EVENTS[6], can wake the host on it (CONTROL[6] WAKE_ON_LOSS), and reads CHIP_ID 0x5451 (doc/interface.rst, Loss of lock and Revisions). Release 1.2 (level `tpsmon_compact`) is release 1.1 on a compact die of 3,050 um, laid out from synthesis on a floorplan of its own; it is not yet signed off. Each release's status below stands by its own commit.

## Release 1.2

**Status: not signed off.** Release 1.2 is release 1.1 on a compact die of 3,050 um square (9.30 mm2, 17% less than 3,352 um), for a cheaper package-compatible part: release 1.1's sources as make writes them, laid out from synthesis on a floorplan and grid of its own (flow/compact/, doc/floorplan.rst, Compact die (release 1.2)). Its starting utilization is 67.7%, a departure by design from the statement of work's 53%, which releases 1.0.1 and 1.1 keep (design review C1). No RTL change was needed. The first arrangement met every trial criterion set before it ran and routed without a violation (run 136), and every project check passes on it (run 138), but its first whole sign-off run was cut short with 25 checks passed and DRC, the mutants and the die-area goal unfinished (run 141), so it has no verdict. The figures below come from the layout that commit 504da00 builds (final DEF 2cb710a1d0fa).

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
| DRC, mutants, die-area goal, whole verdict | SIGNOFF PASS | the first whole run was cut by the session's stop before they ended | runs/141 | open |

Open for release 1.2:

- The level's first whole sign-off run passed 25 checks and failed none, but was cut by the session's stop before DRC, the mutants and the die-area goal ended (run 141), so there is no verdict. Its release run, the power, IR and BIST reports of its final netlist, and the clean-checkout `make signoff` of the three levels (about four hours, design review C4; one level's sign-off peaked at 32.4 GiB in run 132) have not been made.
- CI takes about 23 minutes beside a sign-off run (1,354 s at 53a02f7), over its aim of 20.
- The project checks and the hand-off views read the parasitics of a sign-off run with eleven checks (run 136), not of a whole one.
- demod_clk lies 13 um from the middle of the east edge, against 10 um on the released die, within the floorplan check's one pad pitch.

## Release 1.1

**Status: signed off at commit 12738ee.** The sign-off of commit 3fe6d4a did not repeat on another machine of the same kind. There, `make signoff SIGNOFF_ARGS=--record` from an empty build folder in a clean checkout of 799092d took 4 h 24 min with a peak of 22.5 GB. Release 1.0.1 passed, but release 1.1 ended SIGNOFF FAIL with 29 checks passed, on its gate-level check (23 of 24 items): final/test=lockloss gave no verdict within the 20-minute time-out from seed1, seed2, seed3 and all ones. Every project check passed on the ECO layout, both final DEFs kept their hashes and runs/signoff.csv came out unchanged. That run from seed1 alone afterwards passed in 1,227 s of one core (2,276,495 clk_sys cycles, 22.1 ms simulated). Runs 127, 129 and 131 had passed here with about 1,160 s, so commit 3fe6d4a rested on one machine's speed and is no longer counted as signed off. Commit b68929f doubles every sign-off time-out of both levels (`patience = 2`, with its reason in each configuration), so a gate-level run now has 40 minutes, and the chip bench keeps all twelve runs. The longest run, lockloss on the final netlist, takes 1,073 s alone on one core here, 44.7% of the time-out, and 1,251 to 1,275 s inside a loaded sign-off run (run 134). From a clean checkout of 12738ee with an empty build folder, `make signoff SIGNOFF_ARGS=--record` ended SIGNOFF PASS for release 1.0.1 (29 passed) and release 1.1 (30 passed), every project check passed on both layouts, the final DEFs kept their hashes (13a5766cf4b9 and 53d451056ef8) and runs/signoff.csv came out unchanged, in 216 minutes with a peak of 32.4 GiB (run 132). From a second clean checkout of 12738ee, after make had built both layouts, `signoff run signoff/tpsmon_eco1.toml --release` ended SIGNOFF PASS with 31 checks passed and every figure within the record (run 133, 67 minutes, peak 24.7 GiB). The hand-off views of run 130 come from the same layouts and stand.

![the ECO's cells](doc/images/eco1_cells.png)

The 21 cells of ECO 1 (highlighted) among the register file and mode control, in fill runs beside the logic they join. The whole revised chip is doc/images/routed_eco1.png.

The patch in eco/ changes three RTL files, the reference model, the testbench and the unit test of the control units, and make applies it to a copy of the released sources under build/tpsmon_eco1/src. The ECO script (flow/eco1_edit.tcl, flow/eco1_route.tcl, flow/eco1_final.tcl) edits the routed database of release 1.0.1 as make rebuilds it, moves and removes no cell but fill, and routes only the nets it touches. Its own bounds stand in signoff/tpsmon_eco1.toml, set from the difference of the resynthesized netlist (runs/123).

The figures below come from the layout that commits 3fe6d4a and 12738ee build (the same final DEF) and from runs 122 to 134, each named in its row. Run 132 repeated every figure of run 129 but the run times. runs/signoff.csv holds the figures of release 1.0.1 as run 119 recorded them and those of release 1.1 as run 125 recorded them, and runs 129 and 132 wrote both again unchanged.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| setup, every mode and corner, 5% OCV | 0 ns | +1.094 ns (func, slow), +3.111 ns (shift, slow), as release 1.0.1 | sign-off slack, runs/129 | met |
| hold, every mode and corner | 0 ns | +0.082 ns (func, fast), +0.242 ns (func, slow) | sign-off slack, runs/129 | met |
| port budgets, clock skew at port registers, clock slew | the limits file | port skew 0.209 ns, clock skew 0.474 ns, clock slew 72 ps | sign-off sdc, clocks, runs/127; passed in runs/129 | met |
| output loads | 10 pF on the east outputs and wake_n, 8 pF on spi_miso, in both modes | all within the pads' tables | sign-off electrical, runs/129 | met |
| 8K transform | at most 95,000 cycles | 53,341 cycles | bench fft8k, runs/129 | met |
| die area | at most 11,235,904 um2 | 11,235,904 um2, the outline of release 1.0.1 | sign-off goals, runs/129 | met |
| ECO bounds | cells added at most 32, none removed or moved, nets rerouted at most 100 | 21 added, 0 removed, 0 moved, 0 resized, 63 nets rerouted | sign-off frozen and goals, runs/129 | met |
| frozen layout | ports, pins, pin order, outline, placement and clock tree of release 1.0.1 | no change but the two new sinks on existing leaves | sign-off frozen, runs/129 | met |
| standard-cell size | about 32,000 placed instances | 46,116 synthesized (synthesis log), 58,506 routed (final report) | runs/123, runs/129 | 83% over the plan with FFT_BUTTERFLIES = 1, as release 1.0.1 |
| bench, coverage, gate-level simulation | sign-off bars | all pass; 98.6% of lines and 97.9% of branches | sign-off, runs/129, runs/132 | met |
| gate-level margin | the longest run within two thirds of its time-out, alone on one core | final lockloss 1,073 s of 2,400 s (44.7%); 1,275 s (53.1%) inside the loaded run 132 | runs/134 | met with patience 2 |
| mutants | 26 of 30, 14 of 20 | 29 of 30 and 19 of 20 | sign-off mutants, runs/129, runs/132 | met, survivors 31 and 108 as in release 1.0.1 |
| equivalence | proof | sign-off equiv (against the resynthesized patched RTL) and rtl (against the patched RTL) pass; the project's job proves the routed netlist equal to the patched RTL | sign-off, runs/129; checks equivalence_routed, runs/129 | met |
| release 1.0.1 behaviour with WAKE_ON_LOSS at 0 | equal at the ports in function mode but CHIP_ID and EVENTS[6] | proved for the register file and mode control with their new bits held or hidden, and the core adds only the lock_loss wire | unit test release_equivalence, runs/123 | met |
| tracking / acquisition standard-cell power | at most 65% | 56.9% (17.47 of 30.69 mW, routed netlist, sign-off parasitics) | checks power, runs/129 | met |
| idle / acquisition standard-cell power | at most 15% | 4.5% (1.37 mW) | checks power, runs/129 | met |
| flip-flops behind clock gates | at least 90% | 97.5% of 7,386 | checks power, runs/129 | met |
| SRAM enables | none in idle, none to the correlator in tracking | none and none | checks power, runs/129 | met |
| pass-through latency, adc_clk skew | at most 4 sample clocks, 0.8 ns | 2 sample clocks, 0.461 ns slow | checks adc_skew, runs/129 | met |
| static IR drop | 1.6% at acquisition power (2% at 1.25 times) | 0.33% on VDD, 0.47% on VSS | sign-off ir, runs/129; maps in runs/126 | met |
| signals on Metal1 to Metal5, grid on Metal5, TopMetal1 and TopMetal2 | as release 1.0.1 | no signal wire above Metal5, straps of both nets on all three layers | checks layers, runs/129 | met |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | 0 places | checks tm2, runs/129 | met |
| LVS, antennas, DRC | none | LVS 26 of 26 items, no antenna violation; no DRC marker counted in any deck | sign-off lvs, antenna, drc, runs/129 | met |
| scan | every flip-flop, chains on one clock, clk_sys chains within 10% | 7,386 flip-flops on 20 chains, clk_sys chains of 404 to 407, every chain shifts on the routed netlist | checks floorplan, scan_shift, runs/129 | met |
| four-state reset | no control output unknown | none on the patched RTL and the routed netlist | checks reset_x, runs/129 | met |
| BIST on the final netlist | passes, and fails on a faulty RAM | passes; the bench run bist_fault on both netlists | checks bist_netlist, runs/129; bist_fault in runs/126 | met |
| hand-off LEF and pinout | equal to release 1.0.1 | equal | make handoff, runs/130 | met |
| release run of the level | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed, figures within the record | signoff --release, runs/133 (at 12738ee); runs/127 and runs/131 at 3fe6d4a | met |

Open for release 1.1, each with its record. Each open item of both releases also stands in tb/pending as a row of the project's own, with its figure and cause; no row names a sign-off check.

- A warm start into a wrong window is not certain to be reported by either loss route, in both releases, because the continual pilots can stay coherent in a window that is off by a fixed amount (review row E1). The interface manual no longer claims it and tells the host to check TPS sync after a warm start. No bench case covers it, since it takes about 600 symbols.
- The chip testbench runs the pilot route with WAKE_ON_LOSS alone and with AUTO_REACQUIRE alone, not at all four settings, to keep the twelve runs near 40 s. The sync route runs at all four, and the unit test of the control units runs both routes at both settings of AUTO_REACQUIRE cycle by cycle (runs/122). An FFT_HOLD in tracking, which can make the decoder lose sync (review row E8), is not run.
- The bench sum of the twelve runs is 31.8 s when each runs alone. Sign-off's own figure, with four runs at a time, read 29.2 to 40.0 s in six runs on the loaded machine (runs/122), 33.2 s and 29.9 s with nothing else running (runs/127, runs/129), 36.8 s in run 132 and 45.1 s in release run 133, both beside other work. Sign-off notes a sum over 40 s, since it slows the gate-level runs and mutants, and passes the bench.
- The ECO level's mutants and coverage are left out of CI for their run time (about 11 minutes); they run in every whole sign-off run of the level. CI now makes release 1.1's random-start runs of resets, spi, bist_fault and lockloss as it does for release 1.0.1.
- The equivalence checker gave no answer on the synthesized netlist of release 1.1 with its new bits held or hidden, so that promise rests on the unit test release_equivalence, which proves the register file and mode control module by module and checks that the core only adds the lock_loss wire (runs/123).
- The open items of release 1.0.1 below hold for release 1.1 as well, survivors 31 and 108 among them.

## Release 1.0.1

**Status: signed off.** Release 1.0.1 is commit aea1a3f. Since then only its sign-off configuration has changed: signoff/tpsmon.toml sets `patience = 2` (commit b68929f), because its longest gate-level run, lockloss on the final netlist, took 866 s alone on one core here and about 1,000 s on another machine, against the default 20-minute time-out. With it, `make signoff` at commit 12738ee ended SIGNOFF PASS with 29 checks passed, the same final DEF and figures, and every project check passed (run 132). Run 124 rebuilt it from a clean checkout of commit 8f89369 with the same final DEF (sha256 13a5766cf4b9), and its sign-off ended SIGNOFF PASS again with the recorded figures unchanged and every project check passed. From a clean checkout of it, `make signoff SIGNOFF_ARGS=--record` ended SIGNOFF PASS with 29 checks passed (its record check has nothing to compare in the run that writes the record), and every project check passed (run 119). `signoff run signoff/tpsmon.toml --release`, from a second clean checkout of the same commit, ended SIGNOFF PASS with all 30 checks passed (run 120). The locked limits now give spi_miso its 8 pF load in scan shift as well, so the one open item of release 1.0 is closed with no change to the layout flow. The RTL is frozen with FFT_BUTTERFLIES set to 1 (the specification, section RTL freeze), with two later changes that failing testbench runs called for: mode control's frequency estimate (run 110) and assertions held off in reset (run 118, no change to the netlist). Every figure below comes from the layout of commit aea1a3f and runs 119 to 121, and runs/signoff.csv holds what run 119 recorded.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| setup, every mode and corner, 5% OCV | 0 ns | +1.094 ns (func, slow), +3.111 ns (shift, slow) | sign-off slack, runs/119 | met |
| hold, every mode and corner | 0 ns | +0.082 ns (func, fast), +0.242 ns (func, slow) | sign-off slack, runs/119 | met |
| worst path of each class (register, port, crossing bound, clock gate, recovery) | 0 ns | setup +1.094 ns (register to register, a RAM read into its BIST collar) to +7.912 ns at slow, hold +0.082 ns (register to a RAM address) to +0.322 ns at fast | make path_report, runs/121 | met |
| port budgets, clock skew at port registers, clock slew | the limits file | port skew 0.209 ns, clock skew 0.476 ns, clock slew 72 ps | sign-off sdc, clocks, runs/119 | met |
| output loads | 10 pF on the east outputs and wake_n, 8 pF on spi_miso, in both modes | all within the pads' tables | sign-off electrical, runs/119 | met |
| 8K transform | at most 95,000 cycles | 53,341 cycles | bench fft8k, runs/119 | met |
| die area | at most 11,235,904 um2 | 11,235,904 um2 (3,352 um square) | sign-off goals, runs/119 | met |
| standard-cell size | about 32,000 placed instances | 46,215 synthesized (synthesis log), 58,485 routed (final report) | runs/110, runs/119 | 83% over the plan with FFT_BUTTERFLIES = 1 (specification, RTL freeze) |
| bench, coverage, gate-level simulation | sign-off bars | all pass; 98.6% of lines and 97.9% of branches | sign-off, runs/119 | met |
| equivalence with the RTL | proof | sign-off equiv and rtl pass, 498 of the rtl check's 25,478 compare points on random cycles only; the project's job proves every output and RAM pin of the routed netlist in functional mode | sign-off, checks equivalence_routed, runs/119 | met, see doc/checks.rst |
| mutants | 26 of 30, 14 of 20 | 29 of 30 and 19 of 20 | sign-off mutants, runs/119 | met, survivors listed below |
| 8K acquisition to a decoded TPS block | locks, model's mode, guard, frequency and TPS, decode a symbol before the case ends | passes on the RTL and the routed netlist, block seen 19,796 lines (2.3 symbols, 2,165 us) before the last sample | tb/run_test.sh lock8k in make test, runs/121 | met |
| timing loop under sample-clock drift, 2K and 8K | window moves as the model's | coherence 1.000 at offset 0 in drift2k and drift8k | bench lockloss, runs/119 | met |
| tracking / acquisition standard-cell power | at most 65% | 56.9% (17.47 of 30.69 mW, routed netlist, sign-off parasitics) | checks power, runs/119 | met |
| idle / acquisition standard-cell power | at most 15% | 4.4% (1.36 mW) | checks power, runs/119 | met |
| flip-flops behind clock gates | at least 90% | 97.5% of 7,384 | checks power, runs/119 | met |
| SRAM enables | none in idle, none to the correlator in tracking | none and none | checks power, runs/119, runs/121 | met |
| pass-through latency | at most 4 sample clocks | 2 | checks adc_skew, runs/119 | met |
| adc_clk skew | 0.8 ns | 0.461 ns slow, 0.305 typ, 0.225 fast | checks adc_skew, runs/119 | met |
| static IR drop | 1.6% at acquisition power (2% at 1.25 times) | 0.33% on VDD, 0.47% on VSS | sign-off ir, runs/119; maps in runs/121 | met |
| signals on Metal1 to Metal5 | no signal wire or via above Metal5 | none; the 51 ports are the bond pads' TopMetal2 pins | checks layers, runs/119 | met |
| power grid on Metal5, TopMetal1 and TopMetal2 over the standard cells | straps of each net on each layer | 203, 60 to 65 and 35 straps a net, largest gaps 68.0, 134.2 and 143.9 um | checks layers, runs/119 | met |
| global routing | no overflow before detailed routing | 0 edges over the adjusted capacity | flow, runs/114, runs/119 | met |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | 0 places | checks tm2, runs/119 | met |
| LVS, antennas | none | LVS 26 of 26 items, no antenna violation | sign-off lvs, antenna, runs/119 | met |
| DRC, every deck | no marker | none counted in any deck (887 Pad.fR marks where the kit's bond pads meet their I/O cells, which sign-off does not count) | sign-off drc, runs/119 | met |
| scan | every flip-flop, chains on one clock, clk_sys chains within 10% | 7,384 flip-flops on 20 chains, 18 clk_sys chains of 404 to 405, every chain shifts on the routed netlist | checks scan_shift, floorplan, runs/119 | met |
| four-state reset | no control output unknown | none on the RTL and the routed netlist | checks reset_x, runs/119 | met |
| BIST on the final netlist | passes, and fails on a faulty RAM | passes, two March C- runs on all twelve RAMs; the bench run bist_fault sticks a read-data bit per BIST run in the RAMs' own simulation model and sees each RAM's fail flag and BIST_FAIL bit | checks bist_netlist, runs/121; sign-off bench and gate-level, runs/119 | met |

Open, each with its record:

- Mutant survivors (runs/119). The fault run bist_fault now catches the BIST collar's fail flag, which survived release 1.0. Survivors 31 (bit 10 of the loop filter's clamped timing error in its late compare) and 108 (the BCH decoder's LOCATOR case match in the logic of degree_two) change no output of their module: the unit test tests/unit/mutant_proofs proves both from reset, and sign-off's own proof did not end within its limit on the whole chip (doc/checks.rst).
- Sign-off's rtl check leaves 498 of its 25,478 compare points (504 in run 115), the butterfly's complex-multiplier registers from im_im_high[10] on, to random cycles. No job of the project proves them register by register. The project's equivalence job proves every output and RAM pin of the routed netlist that they feed, in functional mode only (doc/checks.rst).
- The SRAM and pad power are estimates from the kit's abstract views at typical. The workload table takes the timer's SRAM figure, which counts too few accesses because it takes the RAMs' enables as independent, while the access count gives 27.9 mW for the RAMs in acquisition where the timer gives 10.4 mW, and 65.3 mW for the chip where the table gives 47.8 mW (runs/121).
- The timing models hold func mode only, no derates and no power data, and they time rst_n and wake_n at the pads against their clocks in place of the constraints' latency-free bounds (doc/integration.rst).
- The equivalence job in CI compares the placed netlist, and make checks the routed one, both with scan_en and test_mode low. Scan mode rests on the scan shift simulation.
- The bench sum of the twelve sign-off runs is 29.9 s against the limit of 40 s, and moves with the load of the machine.

## Using it

The tools that the project needs are the sign-off command `signoff` (the project's sign-off; only its SIGNOFF PASS is signed off; configured in signoff/tpsmon.toml, signoff/tpsmon_eco1.toml and signoff/tpsmon_compact.toml with the locked limits of each level), the synthesis, layout, simulation and equivalence tools named in tools/README.rst, OpenROAD, Verilator, Icarus Verilog, Yosys with SymbiYosys and z3 (the mutant proofs), KLayout, Python 3 with NumPy, and ImageMagick's convert. tools/README.rst says which tool runs each step.

| Command | What it does |
|---|---|
| `make test` | everything that CI runs: the model check, the unit tests (the proofs of two mutants among them), the layer check's test layouts, sign-off of lock, design, bench, mutants and coverage, the ECO's patch on a fresh copy of the sources and sign-off of its lock, design and bench, its resets, spi, bist_fault and lockloss runs from nine start states, the 8K acquisition to a decoded TPS block (tb/run_test.sh lock8k), the resets, spi, bist_fault and lockloss runs from nine start states, the flow through detailed placement, the equivalence of the placed netlist with the RTL, sign-off's early check on the placed DEF, the placed-design and floorplan checks, both released final DEFs rebuilt and compared with the signed-off ones, and on the compact level sign-off's lock and design, the flow through detailed placement, sign-off's early check and the floorplan check, which must fail on two copies with a RAM turned |
| `make gds` | the chip from synthesis to build/tpsmon/final.gds, each stage rerun only when the content of its inputs changed |
| `make compact_STAGE` | the compact die of release 1.2 up to a stage (compact_detail_place, compact_global_route, compact_final, compact_gds and the others of the release) in build/tpsmon_compact, with flow/compact/ and the release's other stage scripts; `make compact_congestion`, `make compact_density_6_detail_place` and `make compact_pictures` give its congestion map, cell density by region and pictures |
| `make signoff` | the GDS of the three levels, then one level's sign-off run at a time, each level's project checks beside the next level's sign-off (about four hours; two sign-off runs side by side do not fit in 47 GB); `SIGNOFF_ARGS=--record` records the runs' figures in runs/signoff.csv; `make signoff_tpsmon_compact` (or another level) runs one level and its checks alone |
| `make checks`, `make checks_eco1`, `make checks_compact` | the project's own checks (doc/checks.rst), with the equivalence of the routed netlist, on release 1.0.1, 1.1 or 1.2 |
| `make handoff`, `make pinout` | the hand-off views of the three parts in build/handoff, build/handoff_eco1 and build/handoff_compact, the pad table doc/pinout.rst, the check that releases 1.0.1 and 1.1 have the same LEF and pinout, and that release 1.2 keeps release 1.1's pads by edge, order, cell and direction, from the routed chips after `make signoff` (doc/integration.rst); `make handoff_compare_bad_inputs` shows that comparison failing on seven bad copies |
| `make reports`, `make reports_eco1`, `make reports_compact` | the power of the three workloads, the IR maps and the BIST run on the routed netlist of each release (doc/checks.rst, Reports) |
| `bash tests/released_layouts.sh` | rebuilds the final DEFs of releases 1.0.1 and 1.1 and compares their SHA-256 with the signed-off ones (in CI) |
| `python3 tests/check_faults.py` | runs seven project checks on bad inputs of their own kind, which must fail, and on the good inputs beside them |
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
