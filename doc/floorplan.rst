Floorplan
=========

The chip is a square die with the pad ring on all four edges and one core inside it. The core holds twelve SRAM macros and the standard cells. Eleven RM_IHPSG13_1P_1024x64_c2_bm_bist macros stand as tall strips, rotated so that the long edge with all their signal pins faces a channel of logic. The 256x32 pilot RAM lies unrotated on the north core edge. The floorplan script finds every pad and macro by its master and instance name, so the same script serves any core that keeps the planned names.

Core size
---------

The core is sized for 53% starting utilization of the RAM area plus the standard-cell area of the synthesized netlist (``make synth`` on the RTL with one butterfly unit). The outline was set from the first netlist with one butterfly and checked again at RTL freeze against the frozen netlist (45,954 cells in the synthesis log then, 46,215 since the change of run 110, as the specification's RTL freeze section counts them).

.. list-table::
   :header-rows: 1

   * - Item
     - First netlist (um2)
     - Frozen netlist (um2)
   * - eleven 1024x64 RAMs, 784.48 x 336.46 um each
     - 2,903,408
     - 2,903,408
   * - one 256x32 RAM, 416.64 x 118.78 um
     - 49,488
     - 49,488
   * - standard cells of the netlist, pads left out
     - 744,283
     - 750,226
   * - total
     - 3,697,179
     - 3,703,122

At 53% the first netlist needs 6.976 mm2, a square of 2,641.2 um. The core is 5,503 sites of 0.48 um wide and 699 rows of 3.78 um high, 2,641.4 by 2,642.2 um (6.979 mm2). The frozen netlist fills that core to 53.06% at the start, so the outline stays as it is. The standard-cell figure is the netlist's cell area less the RAMs and pads, as the cell report of synthesis lists it. Scan replacement, the scan_en tree and repair bring the cells to about 0.90 mm2 after detailed placement, 55% of the core with the RAMs, and the clock trees and hold repair to about 0.97 mm2 after routing.

Die and pad ring
----------------

From the core edge outwards there are 35.2 um for the core power ring, 180 um of I/O cells, a 70 um bond pad and 70 um for the seal ring. The die is therefore 2,641.4 + 2 x 355.2 um, taken as 3,352 um square. The core ring needs 4 + 10 + 5 + 10 = 29 um of the 35.2 um gap (offset, two 10 um rings and their 5 um spacing).

Each pad row is 2,712 um long between the 180 um corner cells. The pads are spread evenly along their row in the order of the pad table of the specification (Pads, pass-through and clock control), and every gap is filled with I/O filler cells so that no two pads abut. Bond pads lie outside each pad. adc_clk, demod_clk and clk_sys land within 10 um of the middle of their edges.

Macro placement
---------------

All positions are measured from the core origin. RAM orientation R90 puts the pins on the east edge of a strip and R270 on the west edge.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
   * - correlator delay 0, delay 1, window
     - west core edge, from south to north, 110 um apart
     - R90, pins into the west channel
   * - fft banks 4 to 7 (buffer B)
     - south core edge, ending 125.8 um short of the east core edge, with 11.08 um between the back-to-back strips of banks 5 and 6 (and 1 and 2)
     - R90, R270, R90, R270
   * - fft banks 0 to 3 (buffer A)
     - above buffer B and the 300 um butterfly band
     - R90, R270, R90, R270
   * - pilot RAM
     - north core edge, x 1,760 um
     - R0, pins facing south
   * - root clock gates
     - one row 40 um below the north core edge, centred under clk_sys
     - standard cells, fixed

Each FFT row is two facing pairs around a 129.6 um channel, 4 x 336.46 + 2 x 129.6 + 11.08 = 1,616.1 um wide, and ends 125.8 um short of the east core edge, which leaves the demod_launch column. Every pin edge of an FFT strip lies on an edge of the global router's 7.2 um gcells, counted from the die origin, and each channel is 18 gcells wide. A pin edge inside a gcell leaves only 2 to 5 um of that column free, and every wire to the strip's lowest pins crowds into it, which is where the last global-route overflows were (run 114). The gap between back-to-back strips follows from that, and is at least the 4.8 um that M2.b and NW.b1 need. The FFT bank is 2 x 784.48 + 300 = 1,869.0 um tall, so the north band is 769.5 um. The correlator column is 3 x 784.48 + 2 x 110 = 2,573.4 um tall, and its two gaps let the west pad nets reach the west channel on the lower metals. Rows are cut 10 um around every macro, and a placement blockage of the same 10 um halo keeps global placement off the macros.

The buses of both strips of a channel turn into the butterfly band at the channel's mouth. The mouth, 40 um to either side of the row's edge, is held to 40% cell density by a partial placement blockage, and the 20 um of band beside it under each strip corner takes no cells, so that the vertical tracks there are left to the buses. The gap between back-to-back strips is closed to wires on Metal1 to Metal4, because the router otherwise used it as a narrow passage between the north and butterfly bands and overflowed at its ends. Global placement is routability driven.

The 20 demod output registers are fenced into the east column by an inclusive region, 130 um wide along the east core edge and reaching 130 um beyond the first and last demod pads, so that each stands at about the height of its pad. Other cells may share the column. Their demod_clk leaves take four registers each, so that the worst clock slew of the chip at typical is 66 ps (runs/111), where leaves of seven registers spread over the middle of the die had reached 154 ps at one output register.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - TopMetal1, TopMetal2
     - core ring, joined to the core supply pins of the pads
     - 10, spacing 5
     -
   * - TopMetal2
     - horizontal straps over the core
     - 5.0
     - 75.6
   * - TopMetal1
     - vertical straps over the standard-cell areas
     - 4.0
     - 75.6
   * - TopMetal1
     - vertical straps over each rotated RAM strip
     - 4.0
     - 37.8
   * - Metal5
     - horizontal straps over the standard-cell rows, each on a rail of its own net
     - 1.6
     - 37.8
   * - Metal5
     - horizontal straps over the pilot RAM
     - 1.6
     - 15.12
   * - Metal1
     - rails along the rows
     - 0.44
     - 3.78

The Metal4 supply pins of a rotated strip run east to west. Each strip has TopMetal1 straps of its own, which reach the pins through Metal4 to TopMetal1 via stacks, eight or nine crossings of every pin that spans the strip. The short VDD! pins lie in the 38.8 um next to the signal pins, and the strap offsets put one VDD strap inside that band for either orientation (20.1 um from the strip's west edge for R90, 10 um for R270). The pilot RAM keeps its Metal4 pins upright, so Metal5 straps cross them. The Metal1 rails are joined to TopMetal1 by via stacks where the straps cross them. The grid of a macro stops 4 um from it, inside the 10 um of cut rows, so that the rails next to a macro still meet a core strap.

TopMetal2 straps are exactly 5 um wide, so TM2.bR applies to the 10 um ring and to the 13.3 um connections of the pads. The placement report (``make report``) measures it on the grid's TopMetal2 shapes and found none closer than 5 um. pdngen runs the pad connections of the west edge across the whole core to the east side of the ring, which put 13.3 um bars 4.3 um from the straps. The grid script cuts each such bar back to the west ring, with the vias on its cut part.

pdngen leaves out every TopMetal2 strap that one of those bars crossed before the cut, which left up to 378 um between straps of one net. A second grid is therefore laid after the cut with the same TopMetal2 straps, and it fills only the places that are now free, so each net has a strap every 75.6 um.

pdngen joins the core ring to the pad ring's supply rails on the west and east edges only, where 49 and 27 TopMetal2 bars for each net reach the rails of the signal pads and fillers. The three south supply pads of each net and the north ones would feed the core only through the pad ring's own rail. Every north and south supply pad therefore has four bars of its own. Two TopMetal2 bars, 5 um wide, run from its VDD rail (TopMetal2, 23.5 to 38.5 um in from the pad's inner edge) to the outer VDD ring. Two TopMetal1 bars, 10 um wide, run from its VSS rail (TopMetal1, 2 to 20 um in) across the outer ring to the inner VSS ring, with a 5 x 5 TopVia2 array there, and are moved along the pad where a core TopMetal1 strap meets the ring. The TopMetal2 bars are exactly 5 um wide and shorter than 55 um, so TM2.bR does not apply to them.

In the kit Metal1 and Metal5 both run horizontally, so a Metal5 strap cannot cross the rails, and a Metal1 to TopMetal1 stack of one net cannot pass a Metal5 strap of the other (pdngen stops with PDN-0179, runs 001 and 114). Each Metal5 strap therefore lies exactly on a rail of its own net, a VDD strap on every tenth rail and a VSS strap on the VSS rail 3.78 um above it. It overlaps the Metal5 landing of that rail's stacks where TopMetal1 crosses, so it is joined to the rail and to TopMetal1 there. pdngen makes no stack through a strap of the same net either, so the grid script draws these straps after pdngen, only on rail pieces that have such a stack.

The straps are sized by the clearance to the other net and by the Metal5 tracks, not by current. Acquisition draws about 31 mW of standard-cell power, 26 mA at 1.2 V, over 3.81 mm2 of rows, which is about 26 nA for each um of row. A rail between two TopMetal1 straps 75.6 um apart then brings about 2 uA to each stack, and a Metal5 strap in parallel with it adds little. The other net's stacks 3.78 um away land on Metal5 pads 1.6 um tall, so a 1.6 um strap keeps 1.6 um from them, and its TopVia1 landing takes two rows of cuts. A 1.6 um strap with its spacing takes 5 of the 9 Metal5 tracks of a row, so a pair takes 10 of the 90 tracks in a 37.8 um pitch, 11% of Metal5 over the rows. The FFT channels and the butterfly band need Metal5 for the horizontal runs between the channels and the band, where global routing used 5.6% of Metal5 and left no horizontal edge over capacity with the straps in place (run 114). The Metal1 to TopMetal1 stacks keep two cuts on each layer, which is plenty for 2 uA and leaves the vertical tracks beside them free.

Scan chains
-----------

Every flip-flop is replaced by its scan twin after the floorplan, and scan_en drives the scan enables and the test enables of all clock gates through a buffer tree of sg13g2_buf_8 with a fanout of eight. The chains are stitched after the first global placement. Each chain holds one clock and one edge, and the RAMs are left out.

.. list-table::
   :header-rows: 1

   * - Chain input and output
     - Flip-flops
   * - adc_i[0] to demod_i[0]
     - adc_clk, rising edge
   * - adc_i[1] to demod_i[1]
     - spi_sclk, rising edge
   * - the other 18 pairs
     - clk_sys, in 18 bands of equal count from south to north, each ordered from west to east

The clk_sys bands are assigned to the pairs in the order of their west pads from south to north, so that each chain runs across the core at the height of its pads. A chain never ends on a synchronizer's first stage (``*.stage1``). A mux on test_mode is inserted in front of each of the 20 demod output pads, so that test_mode selects the chain output. A falling-edge domain would take a pair of its own, after the spi_sclk chain.

Compact die (release 1.2)
-------------------------

Release 1.2 (level tpsmon_compact) is release 1.1.1 on a smaller die, with the same pad order, pad cells and port timing. It departs from the statement of work's 53% starting utilization by design: releases 1.0.1 and 1.1 keep 53.06%, and the compact core starts at 67.7%. The area that the released core leaves free between the macros is what the compact die gives up. Its floorplan and grid scripts are its own (``flow/compact/``), and the other stage scripts are the release's, run with the settings of ``flow/compact/settings.tcl`` read after the release's.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0.1 and 1.1
     - Release 1.2
   * - die
     - 3,352 x 3,352 um, 11.236 mm2
     - 3,050 x 3,050 um, 9.3025 mm2
   * - core
     - 2,641.44 x 2,642.22 um, 6.979 mm2
     - 2,339.52 x 2,339.82 um, 5.474 mm2
   * - RAM and synthesized standard cells
     - 3.703 mm2
     - 3.705 mm2 (release 1.1's netlist)
   * - starting utilization
     - 53.06%
     - 67.7%

The die follows from the 355.2 um between core edge and die edge, which holds the same core ring, pads, bond pads and seal ring as the released die. The core is 4,874 sites by 619 rows. The core ring needs 29 um of the 34.9 um left on the north side, the narrowest.

Pad rows
~~~~~~~~

Each pad row is 2,410 um long between the corner cells. The pads keep the released order and are spread evenly with I/O fillers in every gap, so the gaps are whole micrometres.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pads
     - Gap between pads (um)
     - Bond pad spacing (um)
   * - west
     - 25
     - about 15.8
     - about 25.8
   * - east
     - 27
     - 8 or 9
     - 18 or 19
   * - north
     - 13
     - about 97.9
     - about 107.9
   * - south
     - 6
     - about 275.7
     - about 285.7

adc_clk, demod_clk and clk_sys lie within 13 um of the middle of their edges (demod_clk is the farthest), where the released die has them within 10 um. The whole micrometres of the gaps decide it, and the floorplan check allows one pad pitch.

Macro placement
~~~~~~~~~~~~~~~

The FFT bank keeps its inner geometry. Its four strip columns are placed as on the released die, from the east core edge less the demod column, with every pin edge on a 7.2 um gcell edge counted from the die origin (x 1,288.8, 1,418.4, 2,102.4 and 2,232.0 um on the die). The bank is 1,616.1 um wide with 11.08 um between the back-to-back strips, and 1,869.0 um tall with the 300 um butterfly band. That leaves a demod column of 126.3 um on the east, a north band of 470.9 um and a west region of 597.1 um.

Three correlator strips need 2,353 um standing, more than the 2,339.8 um core height. The two delay RAMs therefore stand on the west core edge as before, and the window RAM lies flat in the north-west corner with its pins facing south, onto the pocket above the delay RAMs where the correlator's window logic sits.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place (core origin, um)
     - Orientation
   * - correlator delay 0 and delay 1
     - west core edge, x 0, y 0 and 894.48 (110 um apart)
     - R90, pins into the west channel
   * - correlator window
     - north-west corner, x 0, y 1,999.08, its pin edge on a gcell edge (y 2,354.4 on the die)
     - R0, pins facing south
   * - fft banks 4 to 7 (buffer B)
     - south core edge, x 597.14 to 2,213.26
     - R90, R270, R90, R270
   * - fft banks 0 to 3 (buffer A)
     - y 1,084.48, above buffer B and the butterfly band
     - R90, R270, R90, R270
   * - pilot RAM
     - north core edge, x 1,560
     - R0, pins facing south
   * - root clock gates
     - one row 40 um below the north core edge, centred under clk_sys
     - standard cells, fixed

The window RAM's pin edge lies on a gcell edge, as the FFT strips' do, and not 4.2 um into a gcell row, where that row would keep only 58% of its horizontal tracks under 350 pins. The regions that follow are these. The west channel between the delay strips and buffer B is 260.7 um wide, against 563.1 um on the released die, where the FFT bank started 302 um further east. The pocket between delay 1 (top at y 1,678.96) and the window RAM is 320.1 um tall and 336.5 um wide. Between the window RAM's lower edge (y 1,999.08) and the top of buffer A (y 1,868.96) a passage of 130.1 um and 187.3 um long carries every net between the west region and the north band, and the read registers of the window RAM that lie east of the west region. Rows are cut 10 um around every macro, as on the released die, so the passage keeps 110.1 um of rows. The channel mouths, the closed gap between back-to-back strips and the demod column's fence are the released ones.

About 0.70 mm2 of the 0.97 mm2 of routed standard cells belong to units outside the FFT bank: the correlator and rotator about 0.42 mm2, and the pilot engine, TPS decoder and control about 0.28 mm2. The rows that the cut macros leave were measured on the detailed placement of the first trial (run 136), with the cell area that placement put there.

.. list-table::
   :header-rows: 1

   * - Region (die coordinates, um)
     - Rows (mm2)
     - Cells after detailed placement (mm2)
     - Density
   * - west region and pocket (x 355 to 952, y 355 to 2,354)
     - 0.614
     - 0.278
     - 45.2%
   * - passage (x 952 to 1,140, y 2,224 to 2,354)
     - 0.020
     - 0.010
     - 52.5%
   * - north band (x 952 to 2,695, y 2,224 to 2,695)
     - 0.674
     - 0.281
     - 41.7%
   * - FFT bank (x 952 to 2,568, y 355 to 2,224)
     - 0.795
     - 0.349
     - 43.9%
   * - demod column (x 2,568 to 2,695)
     - 0.279
     - 0.001
     - 0.5%
   * - whole core
     - 2.303
     - 0.909
     - 39.5%

If the correlator and rotator stayed beside their RAMs and the west pads, they alone would fill the west region and pocket to 68%. Placement spreads them instead: part of the rotator and of the correlator's arithmetic lies in the butterfly band and the north band, whose nets then cross the passage or the band. The free rows of the demod column are the nearest relief for control logic.

Pass criteria of the trial placements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each arrangement is laid out through global routing and judged by these criteria, set before the first trial, beside its congestion map and its worst paths. Detailed routing starts only on an arrangement that meets all of them.

.. list-table::
   :header-rows: 1

   * - Criterion
     - Pass
     - Measured by
   * - global-route overflow
     - none on the die (no GRT-9010 demand over capacity), and no gcell in the passage or the FFT channels above 100% in the routing heat map
     - the global_route stage's log and the congestion map of the repaired placement (``make compact_congestion``)
   * - peak placement density
     - no 50 um square of free rows above 90% cell area after detailed placement
     - ``flow/density.tcl`` on the detailed placement
   * - density of the west region
     - at most 65% cell area over the rows of the west region and pocket after detailed placement
     - ``flow/density.tcl`` with that region
   * - worst slack at placement
     - setup slack of at least +0.3 ns at the slow corner after detailed placement, and no setup or hold miss after the global route's repair
     - the detailed placement and global route logs (the released die had +0.97 and +0.99 ns)

A channel is taken as the gcells between two facing pin edges. The gcell column that lies over a strip's own pin edge holds its pin access and read above 100% in the heat map on the released die too (204 gcells, the hottest 108.8%), which routed without a violation, so that column is reported beside the criterion and not judged by it. This reading was written down after the first trial, from the released die's map (run 136).

Power grid
~~~~~~~~~~

The grid is the released one. The flat window RAM has its Metal4 supply pins running north to south, so it is strapped like the pilot RAM: Metal5 straps of 1.6 um at 15.12 um pitch cross it and are joined to its pins and to the TopMetal1 straps. No signal drops through it, since its Metal4 and below are the RAM's and its Metal5 is the straps'. TopMetal2 straps stay exactly 5 um wide, and the TopMetal2 check measures TM2.bR on every TopMetal2 shape of the GDS, the ring and pad connections included.

Fill
~~~~

The kit's deck asks at least 15% of GatPoly and 35% of Metal2 over the whole die. With the released fill the compact die reached 13.27% and 34.07% (the kit's density deck on the GDS of the layout before this fill), since its core leaves less open area outside the rows and the pad ring takes a larger share of the die. ``flow/compact/settings.tcl`` therefore sets two options of ``flow/gds.py`` that the released dies do not use:

- ``gatpoly_fill_over_activ``: every 3.4 um Activ fill square lies under a 4.2 um GatPoly fill square that overhangs it by 0.4 um on each side, and the squares keep 0.8 um to each other at their 5 um pitch. The released fill put GatPoly only into the pieces that the Activ squares left, which gave 0.003 mm2 on this die.
- ``dense_metal_fill`` on Metal2: the large squares are fitted to each piece of free area at 0.45 um from the wires in place of 1.0 um on a fixed grid, and 1 x 4.8 um bars, upright and then flat, go into the gaps between wires before the small squares. On the same layout this laid 1.370 mm2 of Metal2 fill against 1.196 mm2.

On the final GDS the deck reads 21.06% GatPoly and 35.94% Metal2, with Activ at 37.28% (at least 35%) as before (run 146).

ECO stage
~~~~~~~~~

The SDCs hold scan_en and test_mode constant by case analysis, and on such a net the timer gives only its driver's slew, while sign-off measures the wire's. On the compact die the scan enable net of a clock gate and five FFT read registers, an inv_1 driving 0.34 pF over 840 um, read 2.58 ns at slow in sign-off against its limit of 2.507 ns, and 2.16 ns in the ECO stage's own extraction once the case analysis was lifted. The level therefore names both ports in ``eco_case_ports``: the ECO stage lifts their case analysis while it counts and repairs loads, and sets it again from each mode's SDC. Its slew margin (``eco_slew_margin``) is 25% in place of 15%, to cover the 19% between the two readings. The stage then resized 33 cells, the worst of those pins reads 1.06 ns in its extraction, and sign-off's electrical check passes (run 146).

Scan chains
~~~~~~~~~~~

The chains are those of the released die: one adc_clk and one spi_sclk chain, and 18 clk_sys chains in bands of equal count from south to north, each ordered from west to east and assigned to the pad pairs in the order of their west pads.
