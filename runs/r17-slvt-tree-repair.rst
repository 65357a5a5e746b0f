r17: SLVT clock cells through the repair stage (trial)
======================================================

Trial r17 takes r15's placement through the tree and the repair stage of
commit ``e3b87e1`` with the clock cells of trial r16 (tree, root, port and pad
buffers and the root gates in SLVT), at four threads beside r15's global
routing.

.. list-table::
   :header-rows: 1

   * - after the repair stage
     - r15 (LVT clock cells)
     - r17 (SLVT clock cells)
   * - latest register group after the tree
     - 525.9 ps
     - 449.6 ps
   * - ``clk`` insertion at SS
     - 424.9 to 544.6 ps, mean 452.5 ps
     - 363.1 to 477.9 ps, mean 387.0 ps
   * - ``clk`` skew at SS and FF
     - 119.7 and 114.9 ps
     - 114.8 and 120.1 ps
   * - SRAM clock pins at SS
     - 441.6 to 541.8 ps
     - 375.7 to 477.9 ps
   * - port registers moved, buffers
     - 169 groups, 492 buffers
     - 89 groups, 193 buffers (first step)
   * - setup at SS
     - -20.7 ps, TNS -0.69 ns
     - -56.2 ps, TNS -0.17 ns
   * - hold at FF, hold buffers
     - -0.7 ps, 12,238
     - +2.8 ps, 9,029
   * - utilization
     - 57%
     - 56%

The SLVT cells take 67 ps off the insertion and 3,200 hold buffers off the
repair, but not the skew. In both runs the latest ``clk`` sink is a park
SRAM: the stage hangs P1 on the nearest tree net whose driver arrives before
the SRAM's target, and the wire from there adds about 105 ps::

  P1 u_select.g_park\[1\].u_sram.u_macro round 1:   510.4 ps for   405.9 ps on clknet_5_24_0_clk_aon_regs

P0 and P3 (35 and 57 ps late) and H0 and H2 (57 and 49 ps late) land the
same way. The SRAM step has to judge a candidate net by the arrival at the
SRAM pin, not at its driver. The single worst setup path of r17 has not
been read.

A change of the tree stage that connected each SRAM to each of its eight
nearest candidate nets in turn, and measured the pin's arrival after a
parasitic estimate and a timing update, was tried on r15's placement. It had
not placed the first SRAM after 20 minutes, and was stopped when the
detailed router of r15 needed the memory. The change was not kept. The
choice needs an estimate of the wire's delay that does not update the whole
design's timing.
