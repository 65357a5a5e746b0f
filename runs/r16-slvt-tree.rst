r16: clock tree from SLVT cells (trial)
=======================================

Trial r16 builds the clock tree on r14's placement with the tree stage of
commit ``92d2e0e``, changed only in the clock cells: the tree buffers, the
root buffer, the clock-port buffers, the root clock gates and the pad buffers
become the SLVT cells of the same size. It ran at four threads beside r15.
The second-level clock gates stay as synthesized (``ICGx2``, LVT).

Cause
-----

The ``clk`` insertion of r13 and r14 is about twice the specification's
300 ps. A path from the port to an always-on register in r16 shows where it
goes at the slow corner::

   clk_port_buffer24671/Y (BUFx12_ASAP7_75t_SL)        28.1    33.5
   clkbuf_0_clk_port24671/Y (BUFx16f_ASAP7_75t_SL)     53.0    86.6
   u_clkroot.u_gate_aon.u_cell/GCLK (ICGx8DC_...SL)    28.3   137.5
   clkpad24680/Y (BUFx4_ASAP7_75t_SL)                  38.8   176.3
   delaybuf_67_clk ... delaybuf_71_clk (5 x BUFx16f)  100.0   276.3
   clkbuf_regs_2_clk ... clkbuf_5_23__f (7 levels)    171.9   448.2
   clkbuf_leaf_204_clk_aon_regs/Y (BUFx8_ASAP7_75t_SL) 57.6   505.9

About 140 ps of it is balancing (the pad buffer and five delay buffers),
which matches the always-on branch to the gated branches. Those pass a root
gate, a tree to their second-level gates (which the builder balances, so the
gates' clock pins arrive between 250 and 393 ps), the gate itself, and a tree
below it. The gates sit near the centre (x 130 to 190 um), while some of
their registers lie at the die's edges.

Results
-------

From ``scripts/clock_skew.tcl`` with placement parasitics (the figures of
r14's tree stage from the same script in brackets):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` arrival (ps)
     - ``clk`` skew (ps)
     - ``hclk`` skew, insertion (ps)
   * - slow
     - 439.9 to 543.5 (520.6 to 647.6)
     - 103.6 (127.0)
     - 20.3, 180.8 (26.2, 214.1)
   * - typical
     - 346.9 to 431.5 (392.4 to 494.5)
     - 84.5 (102.1)
     - 11.4, 135.9 (14.0, 154.4)
   * - fast
     - 296.2 to 373.4 (320.2 to 409.7)
     - 77.2 (89.5)
     - 7.2, 112.8 (8.7, 122.4)

The SLVT cells take about 100 ps off the insertion and 23 ps off the skew
at the slow corner. The latest ``clk`` sinks in both are lockup latches of
chain 7 (``scan_lockup_7_160``), which r14's stitching put on every ``hclk``
gate. The earliest is the clock pin of history SRAM 2. The insertion stays
far over 300 ps, so the structure, not the cells, has to change: the
second-level gates placed nearer their registers, or fewer gate levels on the
deepest branches. The SLVT tree has not gone through repair or routing, and
its leakage against the idle power target has not been measured.
