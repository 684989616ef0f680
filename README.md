# TPS monitor

A DVB-T standby receiver front end in IHP SG13G2, one flat level named `tpsmon`. It forwards the tuner's 10-bit I and Q samples from the west pads to the demodulator on the east pads, and on its 103 MHz core clock it finds symbol timing and frequency, transforms each symbol, tracks the continual pilots and decodes the TPS block. It pulls wake_n low when selected TPS fields change, so that the demodulator can stay powered down until then. An SPI slave sets the modes, reads status, injects test TPS bits and runs memory BIST over twelve SRAM macros. The die is 3,352 um square with a 71-pad ring.

![routed chip](doc/images/routed.png)

The picture shows the routed chip: the pad ring, the correlator's three RAM strips along the west core edge, the FFT's two rows of four strips with the butterfly band between them, and the pilot RAM in the north band.

**Status: not signed off.** The RTL is frozen with FFT_BUTTERFLIES set to 1 (the specification, section RTL freeze). The chip is built by make from a clean checkout to a GDS with seal ring and fill, and one whole sign-off run has been made on it. Every miss stands in signoff/pending with its figure, and the table gives every target against its measured figure and the run that gave it. The figures of the layout come from commit 5994fb0 (the layout that `make gds` builds at that commit), from the whole sign-off run of that layout (runs/108, stopped in its last extra DRC deck) and from the project's checks on it. runs/signoff.csv holds the timing and area figures, recorded by a timing and placement run of the same layout.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| setup, every mode and corner, 5% OCV | 0 ns | +1.310 ns (func, slow), +3.000 ns (shift, slow) | sign-off slack, runs/108 | met |
| hold, every mode and corner | 0 ns | +0.087 ns (func, fast), +0.255 ns (func, slow) | sign-off slack, runs/108 | met |
| port budgets, clock skew at port registers | the limits file | port skew 0.185 ns, clock skew 0.418 ns | sign-off sdc, clocks | met |
| 8K transform | at most 95,000 cycles | 53,341 cycles | bench fft8k | met |
| standard-cell size | about 32,000 placed instances | 45,954 synthesized, 58,182 routed | runs/first_synthesis, runs/108 | 82% over the plan with FFT_BUTTERFLIES = 1 (specification, RTL freeze) |
| bench, coverage, mutants, gate-level simulation, equivalence | sign-off bars | all pass | sign-off, runs/108 | met |
| tracking / acquisition standard-cell power | at most 65% | 56.8% (17.41 of 30.66 mW, routed netlist with sign-off parasitics) | checks power, runs/108 | met |
| idle / acquisition standard-cell power | at most 15% | 4.3% (1.30 mW) | checks power, runs/108 | met |
| flip-flops behind clock gates | at least 90% | 97.6% of 7,359 | checks power on the routed netlist | met |
| SRAM enables | none in idle, none to the correlator in tracking | none and none | checks power, runs/108 | met |
| pass-through latency | at most 4 sample clocks | 2 | bench passthrough, checks adc_skew | met |
| adc_clk skew | 0.8 ns | 0.609 ns slow, 0.399 typ, 0.283 fast | checks adc_skew on the sign-off parasitics | met |
| static IR drop | 1.6% at acquisition power | 0.47% on VDD, 0.72% on VSS | sign-off ir, runs/108 | met |
| signals on Metal1 to Metal5 | no signal above Metal5 | only the 51 bond pads' TopMetal2 pins | sign-off routing | pending (the locked limit counts the bond pads) |
| output loads | 10 pF | spi_miso's three-state pad reads 10.25 pF against its 10 pF tables | sign-off electrical | pending |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | 0 places | checks tm2 on the GDS | met |
| LVS, antennas | none | LVS 26 of 26 items, no antenna violation | sign-off lvs, antenna | met |
| DRC | no marker | 2,576 M2.b and 516 NW.b1 markers on the abutment of the back-to-back FFT strips; one extra rule deck not finished | sign-off drc, runs/108 | pending; the floorplan now keeps the strips 4.8 um apart, and the kit's well deck finds no NW.b1 on that layout (runs/109), which has not been signed off again |
| scan | every flip-flop, chains on one clock, clk_sys chains within 10% | 7,359 flip-flops on 20 chains, 18 clk_sys chains of 402 to 403 | checks scan_shift, floorplan | met |
| four-state reset | no control output unknown | none on the RTL and the routed netlist | checks reset_x | met |
| BIST on the final netlist | passes | passes | checks bist_netlist | met |

## Using it

The tools that the project needs are the sign-off command `signoff` (the project's sign-off, configured in signoff/tpsmon.toml with the locked limits signoff/tpsmon.limits.toml), the synthesis, layout, simulation and equivalence tools named in tools/README.rst, OpenROAD, Verilator, Icarus Verilog, Yosys, KLayout, Python 3 with NumPy, and ImageMagick's convert. tools/README.rst says which tool runs each step.

| Command | What it does |
|---|---|
| `make test` | everything that CI runs: the model check, the unit tests, sign-off of lock, design, bench, mutants and coverage, the flow through detailed placement, the equivalence of the placed netlist with the RTL, sign-off's early check on the placed DEF, and the placed-design and floorplan checks |
| `make gds` | the chip from synthesis to build/tpsmon/final.gds, each stage rerun only when the content of its inputs changed |
| `make signoff` | the GDS, the whole sign-off run and the project's own checks on it |
| `make checks` | the project's own checks (doc/checks.rst) |
| `python3 model/make_cases.py` | regenerates tests/cases/ |

build/ may be a link to a folder elsewhere, and every result is rebuilt from the committed files.

## Documents

- doc/specification.rst: the design, with its clocks, resets, unit interfaces, the RTL freeze and one chapter per unit (doc/units/)
- doc/interface.rst: ports, SPI frames and registers
- doc/design_review.rst: the review findings and what covers each
- doc/floorplan.rst: die, core, pads, macros and power grid
- doc/model.rst: the reference model and the test cases
- doc/checks.rst: the project's own checks
- runs/: the run table (runs/runs.csv), the sign-off record (runs/signoff.csv) and a record of each run that decided something
