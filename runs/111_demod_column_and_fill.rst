Demod column, clock leaves and metal fill
=========================================

The netlist of run 110 was laid out again from synthesis, and a whole sign-off run was started on it. Its clocks check failed at typical::

    fail slew/func/typ_1p20V_25C: 153.65 ps (at most 150), u_core.u_demod_launch.demod_i_q[2]$_DFF_PN0_/CLK; 1 of 7384 pins over

Global placement had left the 20 demod output registers in the middle of the die, near x = 1,600 um and 1.3 mm from their pads, and the tree script had hung them on three leaves of six or seven registers that spanned up to 450 um each. The placement stage now fences them into an inclusive region along the east core edge, the 130 um column that the floorplan keeps for demod_launch, and each demod leaf takes four registers. That run was stopped, and a second one was made on the new layout (commit dc939cc). Its timing and clock figures, against the layout before:

.. list-table::
   :header-rows: 1

   * - Figure
     - Registers in the middle, leaves of seven
     - East column, leaves of four
   * - worst clock slew at typical
     - 153.65 ps (fails)
     - 66.1 ps
   * - setup slack (func, slow)
     - not read
     - +1.122 ns
   * - hold slack (func, fast)
     - not read
     - +0.064 ns
   * - clock skew, port skew
     - not read
     - 0.524 ns, 0.225 ns

The second run went through every check, and all DRC decks ran to their end in 85 minutes. It passed 26 checks, and the two pending rows of electrical and routing stayed open. The strip gap of run 109 held, with no M2.b and no NW.b1 marker left. DRC failed on the metal fill alone::

    fail rule/M2Fil.a1: 43389 of 'Min. Metal2:filler width = 1.00'
    fail rule/M5Fil.a1: 24393 of 'Min. Metal5:filler width = 1.00'
    fail rule/M2Fil.h: 2 of 'Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area: 25.00'
    fail rule/M3Fil.h: 1 of 'Min. Metal3 and Metal3:filler coverage ratio ...: 25.00'

The 0.5 um bars that had been added to the Metal2 and Metal5 fill lie under the kit's 1 um minimum filler width. The windows under 25% lay in the north band, between x = 1,600 and 2,400 um, at 24.33% and 24.56% Metal2 and 24.85% Metal3. The fill script kept its 1 um squares 0.8 um from the wires and 0.6 um from each other, so gaps narrower than 2.6 um took no fill. The bars are gone, and the small squares now keep the kit's 0.42 um to the wires and to each other, so they fit gaps of 1.92 um. On the same layout the lowest 800 um windows now hold 26.41% Metal2 and 28.94% Metal3, measured on the GDS at the kit deck's window grid (run 112). The whole sign-off run of that GDS is runs/113.

The project's checks on the second run's layout were stopped in the BIST simulation. The power check had measured tracking at 56.7% and idle at 4.6% of acquisition, but its tracking bench run failed on a testbench that was being changed in the work tree at that time, so those figures do not stand.
