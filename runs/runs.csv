run,design,stage,threads,cells,cell_area_um2,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc,note
001,stand-in core,pdn,8,,,,,,,,,Metal5 straps over the standard cells left 250 rail segments unconnected (PDN-0179)
002,stand-in core,detail_place,8,,737486,53.2,-52.87,-878.42,-0.71,0.0990,,scan data checks timed in func mode
003,stand-in core,detail_place,8,,737486,53.2,-3.43,-55.66,-0.71,0.0990,,SCD checks disabled in func mode
004,stand-in core,detail_place,8,53243,724122,53.0,0.23,0.00,-0.70,0.0995,,timing-driven global placement
005,tpsmon RTL (two butterflies),synth,8,59728,814126,,,,,,,clock gates on 8 register bits only
006,tpsmon RTL (two butterflies),synth,8,51035,,,,,,,,1227 clock gates on 5779 of 7747 register bits
007,tpsmon RTL (two butterflies),pdn,8,,,,,,,,,TM2.bR: 6 pairs of grid shapes closer than 5 um; 0 after the pad bars were cut back
008,tpsmon RTL (one butterfly),detail_place,8,52928,906206,55.5,-0.72,-2.26,-0.68,0.0984,,core 2641.4 um square from the synthesized area
009,tpsmon RTL (one butterfly),detail_place,8,52472,900039,55.4,-1.20,-8.34,-0.64,0.0999,,halo blockages for global placement
010,tpsmon RTL (one butterfly),detail_place,8,52545,900590,55.4,-1.08,-8.66,-0.66,0.0491,,global placement to 5% overflow
011,tpsmon RTL (one butterfly),detail_place,8,51971,898868,55.0,1.41,0.00,-0.59,0.0491,,setup repair after placement
101,stand-in core,cts,8,,,,0.17,0.00,-0.68,,,no bound on the distance between clock buffers (160 um gave 53 levels and 4.7 ns of latency)
102,stand-in core,cts,8,,,,,,,,,demod_clk pad on a leaf of its own: adc_clk register slew from 604.6 to 149.4 ps
103,tpsmon RTL (one butterfly),global_route,8,57788,959306,56.2,1.30,0.00,0.10,500 tracks,,layer adjustment 0.05 (0.65/0.5/0.15 left 10737 tracks at the FFT channel mouths)
104,tpsmon RTL (one butterfly),final,8,58095,962349,56.3,0.06,0.00,0.09,500 tracks,0,first routed chip from the run 010 placement
105,tpsmon RTL (one butterfly),gds,1,58095,962349,56.3,,,,,,own fill with bars: all global densities met; M5Fil.h short in one window (24.81%)
108,tpsmon RTL freeze,final,8,58182,965252,56.1,1.25,0.00,0.09,342 tracks,0,ECO repairs loads with a 15% margin; first whole sign-off run
109,tpsmon RTL freeze,gds,8,58260,974404,,0.49,0.00,0.09,,0,4.8 um between the back-to-back FFT strips; kit well deck clean
110,tpsmon fresh-window frequency,final,8,59104,977009,56.3,0.16,0.00,0.09,45 tracks,0,mode control takes only fresh coarse-frequency estimates (46215 synthesized cells)
111,tpsmon fresh-window frequency,final,8,58859,977051,56.3,0.65,0.00,0.09,117 tracks,0,demod_launch fenced in the east column with four registers a demod leaf; sign-off clock slew 66 ps at typical
112,tpsmon fresh-window frequency,gds,1,58859,977051,56.3,,,,,,1 um fill squares at 0.42 um; lowest 800 um window 26.41% Metal2 and 28.94% Metal3
113,tpsmon fresh-window frequency,signoff,8,58859,977051,56.3,1.12,0.00,0.06,,0,whole sign-off run: open on the two pending rows only; every DRC deck clean
114,tpsmon fresh-window frequency,final,8,58485,976995,56.3,1.12,0.00,0.09,0,0,Metal5 straps on rails; TopMetal2 straps laid again; FFT pin edges on the gcell grid with 129.6 um channels; mouth blockages; north and south supply pads joined to the ring; no vertical reserve in global routing
115,tpsmon fresh-window frequency,signoff,8,58516,974687,56.3,0.98,0.00,0.08,0,0,release 1.0 (9eb648a): make signoff from a clean checkout; open on spi_miso's shift-mode pad capacitance only; every project check passes
116,tpsmon fresh-window frequency,signoff,6,58516,974687,56.3,0.98,0.00,0.08,,0,release run of 9eb648a: SIGNOFF FAIL on the same pending item alone (29 passed)
117,tpsmon fresh-window frequency,final,8,58516,974687,56.3,,,,,,"hand-off views, power report, IR maps and BIST on the routed netlist of 9eb648a"
118,tpsmon fresh-window frequency,synth,8,,,,,,,,,assertions of the guard correlator mode control and rotator held off in reset (839bb8b); synthesized netlist unchanged; resets run passes from nine start states
119,tpsmon fresh-window frequency,signoff,8,58485,976995,56.3,1.09,0.00,0.08,0,0,release 1.0.1 (aea1a3f): make signoff from a clean checkout; SIGNOFF PASS (29 passed and the record written); every project check passes
120,tpsmon fresh-window frequency,signoff,6,58485,976995,56.3,1.09,0.00,0.08,,0,release run of aea1a3f: SIGNOFF PASS (30 passed)
121,tpsmon fresh-window frequency,final,8,58485,976995,56.3,,,,,,hand-off views with every port timed and the kit's pad supplies; path report; power report; IR maps; BIST report; pictures of aea1a3f
122,tpsmon_eco1 testbench,bench,4,,,,,,,,,"testbench, model and unit test of release 1.1 in the patch (cb19db0): all twelve runs pass, bench sum 31.8 s alone, mutants 29 of 30 and 19 of 20, coverage 98.6% of lines and 97.9% of branches"
123,tpsmon_eco1 ECO 1,signoff,6,58506,977310,56.3,1.09,0.00,0.08,,0,"ECO 1 (scripts of 9596390) on the rebuilt database of release 1.0.1: 21 cells added, none moved or removed, 63 nets routed again; trial sign-off of logic, timing, layout, decks and goals passes all but the testbench goal, which had no bench run"
124,tpsmon and tpsmon_eco1,signoff,12,58485,976995,56.3,1.09,0.00,0.08,,0,"make signoff SIGNOFF_ARGS=--record from a clean checkout of 8f89369: tpsmon SIGNOFF PASS (29 passed, recorded figures unchanged), final DEF equal to the release's; the tpsmon_eco1 run was killed for memory; every project check passes on both layouts"
125,tpsmon_eco1 ECO 1,signoff,8,58506,977310,56.3,1.09,0.00,0.08,,0,"tpsmon_eco1 sign-off run again alone with --record in the checkout of run 124: SIGNOFF PASS (30 passed), figures recorded; release run not made"
126,tpsmon and tpsmon_eco1,final,8,58506,977310,56.3,,,,,,"hand-off views of both parts, LEF and pinout equal; power report, IR maps and BIST report of release 1.1"
127,tpsmon_eco1 ECO 1,signoff,8,58506,977310,56.3,1.09,0.00,0.08,,0,"signoff run signoff/tpsmon_eco1.toml --release from a second clean checkout of 06c17ba with both layouts as run 124 built them: SIGNOFF PASS (31 passed, record within 2% of runs/signoff.csv), 60 minutes"
128,tpsmon and tpsmon_eco1,signoff,12,58506,977310,56.3,,,,,,"make signoff SIGNOFF_ARGS=--record from a clean checkout of 06c17ba, levels side by side: both layouts rebuilt with the hashes of run 124; the tpsmon_eco1 run killed for memory 28 minutes in with no other work on the machine (its project checks pass); tpsmon stopped by hand to run the levels one after the other"
129,tpsmon and tpsmon_eco1,signoff,8,58506,977310,56.3,1.09,0.00,0.08,,0,"make signoff SIGNOFF_ARGS=--record in the clean checkout of run 128 brought to 3fe6d4a, levels one after the other: tpsmon SIGNOFF PASS (29 passed) and tpsmon_eco1 SIGNOFF PASS (30 passed), runs/signoff.csv unchanged, final DEFs as run 124, every project check passes on both layouts; 170 minutes"
130,tpsmon and tpsmon_eco1,final,8,58506,977310,56.3,,,,,,"make handoff in the checkout of run 129: views of both parts built and read back, LEF and pinout equal"
131,tpsmon_eco1 ECO 1,signoff,8,58506,977310,56.3,1.09,0.00,0.08,,0,"signoff run signoff/tpsmon_eco1.toml --release from the second clean checkout at 3d77250 (the commit of run 129 and its records): SIGNOFF PASS (31 passed, record within 2%), 58 minutes"
136,tpsmon_compact trial 1,global_route,4,52763,908809,70.5,0.94,0.00,0.10,0,,"compact die, first arrangement (delay RAMs standing west, window RAM flat north-west on a gcell edge): every trial criterion met; passage at most 64.7% in the heat map, peak density 71.3%, west region 45.2%, setup +0.90 ns after detailed placement"
136,tpsmon_compact trial 1,final,4,59220,980718,71.9,0.55,0.00,0.08,,0,"routed with no router or antenna violation; signoff --only placement,macros,grid,routing,antenna,parasitics,corners,slack,clocks,electrical,structure passed 11 of 11 (setup +0.553 ns, hold +0.083 ns)"
137,tpsmon and tpsmon_eco1,final,8,58506,977310,56.3,,,,,,"tests/released_layouts.sh: both final DEFs equal run 129's after the layout scripts learned level settings; failed on copies with place_density 0.63 (ECO edit stopped) and tm2_pitch 79.38 (both DEFs differ)"
135,tpsmon,checks,3,58485,976995,56.3,,,,,,"tests/check_faults.py at 3049697 on the routed chip of release 1.0.1 (final DEF 13a5766cf4b9, netlist fd65bca3b710): nine bad inputs of scan_shift, reset_x, adc_skew, utilization, tm2, bist_netlist and clock_slew each fail with their expected pending keys and every good input passes (20 of 20); clock_slew now measures every clock-network pin itself, since the timer checks no -clock_path limit; utilization's macro key is utilization_macros"
139,tpsmon_compact,detail_place,4,52763,908809,70.5,,,,,,"floorplan check on each level's settings: the compact placed DEF passes at 70.5% against its own 67.6% +- 3.8 (statement of work 53% reported beside it), the released placed DEF passes as before (55.3% against 53% +- 3), and compact copies with the window RAM at R180 and delay RAM 1 at R270 fail on orientation and pin edge"
140,tpsmon tpsmon_eco1 and tpsmon_compact,final,1,59220,980718,71.9,,,,,,"make handoff: views of the three parts built and read back (compact 3,050 um, 59,303 logical cells, 94 of 94 model slacks agree at each corner); releases 1.0.1 and 1.1 equal in LEF and pinout; release 1.2 keeps release 1.1's pads by edge, position, cell and direction, bond pads 151 to 212 um nearer the centre; 7 of 7 bad inputs fail the comparison"
132,tpsmon and tpsmon_eco1,signoff,8,58506,977310,56.3,1.09,0.00,0.08,,0,"make signoff SIGNOFF_ARGS=--record from a clean clone of 12738ee with an empty build folder, patience 2: tpsmon SIGNOFF PASS (29 passed) and tpsmon_eco1 SIGNOFF PASS (30 passed), every project check passes on both layouts, final DEFs 13a5766cf4b9 and 53d451056ef8, runs/signoff.csv unchanged; 216 minutes, peak 32.4 GiB of make's processes"
134,tpsmon and tpsmon_eco1,signoff,1,,,,,,,,,"gate-level runs timed: longest release 1.1 final lockloss 1,073 s alone on one core (44.7% of the 2,400 s time-out with patience 2), 1,275 s in run 132 (53.1%); release 1.0.1 866 s alone, 961 s in run 132"
133,tpsmon_eco1 ECO 1,signoff,8,58506,977310,56.3,1.09,0.00,0.08,,0,"signoff run signoff/tpsmon_eco1.toml --release from a second clean clone of 12738ee after make built both layouts: SIGNOFF PASS (31 passed, record within tolerance), 67 minutes, peak 24.7 GiB; longest gate-level run 1,217 s of 2,400 s"
141,tpsmon_compact,signoff,8,59220,980718,71.9,0.55,0.00,0.08,,,"make signoff_tpsmon_compact on the layout of run 136: 25 checks passed (LVS 26 of 26, IR 0.33% and 0.50%, power, rtl, coverage, bench) and none failed when the session's stop cut it 52 minutes in, with DRC, gate-level runs, mutants and goals running; no verdict. An earlier partial run passed gatesim 24 of 24 (longest 1,268 s of 2,400 s; 1,169 s alone)"
142,tpsmon_eco1 release 1.1.1,signoff,8,59151,978455,56.3,,,,,,"first whole sign-off run of the repaired layout, stopped after 24 minutes: 21 checks passed, antenna failed on one RAM address net (283.75 against 200, where the router gave 177.43), so the route stage now places diodes past 60% of a limit"
143,tpsmon and tpsmon_eco1,bench,4,,,,,,,,,"tests of the repair: spi_reset_frame, stop_restart and warm_after_idle fail on releases 1.0.1 and 1.1 and pass on releases 1.0.2 and 1.1.1, on the RTL and on the routed netlists"
144,tpsmon release 1.0.2,signoff,8,58980,975861,56.3,1.32,0.00,0.08,,0,"make signoff_tpsmon SIGNOFF_ARGS=--record at 6015831: SIGNOFF PASS (29 passed), every project check passes; IR 0.37% and 0.50%, longest gate-level run 1,061.5 s (44.2%), bench sum 43 s; 89.8 minutes, peak 29.1 GiB"
145,tpsmon_eco1 release 1.1.1,signoff,8,59152,978461,56.3,0.91,0.00,0.08,,0,"make signoff_tpsmon_eco1 SIGNOFF_ARGS=--record at d73f13b: SIGNOFF PASS (30 passed), every project check passes; IR 0.33% and 0.48%, longest gate-level run 1,323.2 s (55.1%, loaded), bench sum 53 s; 99.3 minutes, peak 31.2 GiB"
146,tpsmon_compact release 1.2,signoff,8,,986431,,0.68,0.00,0.08,,0,"make signoff_run_tpsmon_compact SIGNOFF_ARGS=--record at b57ea11: SIGNOFF PASS (29 passed) after the ECO stage repaired the scan_en tree slew (2.58 ns at 96b88db) and the GDS fill raised GatPoly to 21.06% and Metal2 to 35.94% (13.27% and 34.07% at 96b88db); IR 0.51%; about 96 minutes; project checks not run"
