# TPS monitor

A DVB-T standby receiver front end in IHP SG13G2, one flat level named `tpsmon`. It forwards the tuner's 10-bit I and Q samples from the west pads to the demodulator on the east pads, and on its 103 MHz core clock it finds symbol timing and frequency, transforms each symbol, tracks the continual pilots and decodes the TPS block. It pulls wake_n low when selected TPS fields change, so that the demodulator can stay powered down until then. An SPI slave sets the modes, reads status, injects test TPS bits and runs memory BIST over twelve SRAM macros. The die is about 3.35 mm square with a 71-pad ring.

![placed chip](doc/images/placed.png)

The picture shows the placed chip of run 011: the pad ring, the correlator's three RAM strips along the west core edge, the FFT's two rows of four strips in the south-east with the butterfly band between them, and the pilot RAM in the north band.

**Status: not signed off.** The RTL, the testbench and the flow through detailed placement are in place, and the flow to GDS is being brought up. The table gives every target against its measured figure, the commit and run that gave it, and what is still open. signoff/pending lists each miss.

| Target | Limit | Measured | Run (commit) | State |
|---|---|---|---|---|
| clk_sys setup, slow corner, placed | WNS > -0.49 ns before the tree | +1.41 ns, TNS 0 (ideal clocks, estimated wires) | runs/011 | met at placement; routed sign-off not run |
| hold, slow and fast | 0 ns | -0.59 ns before the clock tree | runs/011 | open |
| 8K transform | at most 95,000 cycles | 53,341 cycles (bench fft8k) | bench | met |
| standard-cell size | about 32,000 placed instances | 45,721 synthesized, 51,971 placed | runs/first_synthesis, runs/011 | 62% over the plan with FFT_BUTTERFLIES = 1 |
| tracking / acquisition power | at most 65% | 69.5% (synthesized netlist, no parasitics) | checks power | open, design change in progress |
| idle / acquisition power | at most 15% | 4.8% (synthesized netlist, no parasitics) | checks power | met before layout |
| flip-flops behind clock gates | at least 90% | 97.6% | checks power | met |
| SRAM enables | none in idle, none to the correlator in tracking | none and none | checks power | met |
| pass-through latency | at most 4 sample clocks | 2 (bench passthrough) | bench | met |
| adc_clk skew | 0.8 ns | not measured on this layout | | open |
| static IR drop | 1.6% at acquisition power | not measured | | open |
| DRC, LVS, antennas | none | not run | | open |

## Using it

The tools that the project needs are the sign-off command `signoff` (the project's sign-off, configured in signoff/tpsmon.toml with the locked limits signoff/tpsmon.limits.toml), the synthesis, layout, simulation and equivalence tools named in tools/README.rst, OpenROAD, Verilator, Icarus Verilog, Yosys, KLayout, Python 3 with NumPy and ImageMagick's convert. tools/README.rst says which tool runs each step.

| Command | What it does |
|---|---|
| `make test` | everything that CI runs: the model check, the unit tests, sign-off of lock, design, bench and mutants, the flow through detailed placement, the equivalence of the placed netlist with the RTL, sign-off's early check on the placed DEF, and the placed-design and floorplan checks |
| `make report` | synthesis to detailed placement, with build/flow/report_place.txt and the picture |
| `make checks` | the project's own checks (doc/checks.rst) |
| `python3 model/make_cases.py` | regenerates tests/cases/ |

build/ may be a link to a folder elsewhere, and every result is rebuilt from the committed files.

## Documents

- doc/specification.rst: the design, with its clocks, resets, unit interfaces and one chapter per unit (doc/units/)
- doc/interface.rst: ports, SPI frames and registers
- doc/design_review.rst: the review findings and what covers each
- doc/floorplan.rst: die, core, pads, macros and power grid
- doc/model.rst: the reference model and the test cases
- doc/checks.rst: the project's own checks
- runs/: the run table (runs/runs.csv) and a record of each run that decided something
