Gap between the back-to-back FFT strips
=======================================

All 2,576 M2.b markers and all 516 NW.b1 markers of the first whole sign-off run (runs/108) lay on x = 2073.56 um, where FFT banks 1 and 2, and 5 and 6, stand back to back. The two RAMs' Metal2 shapes next to the shared edge lay 0.05 um apart, and their N-wells broke NW.b1 across it::

    'M2.b'  edge-pair: (2073.585,1756.935;2073.585,1757.135)|(2073.535,1757.135;2073.535,1756.935)
    'NW.b1' polygon: (1782.54,2219.03;1782.54,2220.69;2364.58,2220.69;2364.58,2219.03)

The floorplan now leaves 4.8 um (ten sites) between the back-to-back strips (fft_back_gap in flow/settings.tcl). The chip was rebuilt to GDS in a clean clone with the change: 58,260 standard cells, flow estimate of setup +0.49 ns and hold +0.09 ns, and the placed netlist is still proved equal to the RTL. The placed-design and floorplan checks pass on it.

The kit's DRC deck was run on that GDS in two parts, outside the sign-off command. The N-well and NBuLay tables ran to the end and found no marker, so NW.b1 is mended. The Metal2 run executed M2.b without a marker, but the deck then stopped with an error in a later rule (``'-': Argument needs to be a DRC layer``), so its report may be incomplete and M2.b is not confirmed. The whole sign-off run has not been repeated on this layout, and its figures in the README come from the layout of runs/108.
