102 Leaves of the demod outputs
===============================

The demod output registers and the demod_clk pad hang on leaves of one parent buffer, which the clock tree stage builds before the tree builder runs and marks dont_touch. The first version split the 21 sinks into three leaves in pad order, so that the demod_clk pad shared a leaf with six registers.

On the stand-in core the output registers had been placed about 1.8 mm west of their pads (near x = 1,150 um, against 3,033 um for the pad). The shared leaf then drove that distance and gave the worst clock slew of the chip::

    [INFO CTS-0901]  Latency 1463.9 - 1740.9 ps, skew 277.0 ps, largest slew at a register 604.6 ps, wire 7800 um

The registers now fill leaves of at most eight by height, and the clock pad has a leaf of its own. Each leaf buffer stands at the centre of its sinks, and the parent at the centre of its leaves.

.. list-table::
   :header-rows: 1

   * - Leaves
     - adc_clk skew (ps)
     - Largest slew at a register (ps)
   * - pad with six registers
     - 277.0
     - 604.6
   * - pad on its own leaf
     - 31.7
     - 149.4

Not checked: the hold of the demod data at the fast corner on the stand-in, which had no delay cells yet. On the real core (run 104) the output registers were also placed near the middle of the die, at x = 1,570 to 1,650 um, and not in the east column, so the pad's leaf again sits 1.3 mm from the register leaves.
