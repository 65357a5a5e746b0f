r01: first full-size synthesis and placement
============================================

The first synthesis of the whole RTL (commit ``d4f64af``, two scanner lanes)
was taken through floorplan, scan flop swap, power grid, timing-driven global
placement, scan stitching and detailed placement with repair. It showed that
the design is three times the planned size and misses 1.0 GHz by half a
period.

What the tools said
-------------------

Synthesis (``synth_stat.txt``)::

   154876 2.94E+04 cells
   Chip area for module '\pimc': 29374.253280

Floorplan and scan (``2_1_floorplan.log``, ``2_2_scan.log``)::

   core 300.996 x 199.800 um (740 rows)    60139.0 um2, utilization 52.00%
   die  303.156 x 201.960 um              61225.4 um2
   scan: 17302 flops swapped for their scan twins

Placement (``3_place_timing.txt``)::

   slow clk    WNS   -486.5 ps  TNS  -670357.5 ps  2990 failing endpoints
   slow hclk   WNS   1030.0 ps  TNS        0.0 ps  0 failing endpoints

The floorplan check passed every item: SRAM orientations and sides, 2 um
halos, pin edges, eight chains of 2,756 flops each, and signal routing up to
M7.

Diagnosis
---------

The update lane alone took 41,000 to 46,000 cells, because the
specification's update products were 22 by 24 bits and the lane needed two
tap pipelines to fit eight taps between the error (phase 1) and the commit
(phase 14). The receive path took about 14,000 cells, mostly the 32-bit sample
tags of its estimate FIFOs, and the datapath about 44,000. The worst paths
were in the kernel generator's 25 by 6 partial products and in the MAC lanes,
where Yosys builds near-ripple final adders with sign bits of high fanout.

Fix
---

The specification narrows ``u`` and ``v`` to 16 bits (section Update lane), so
one 16 by 16 complex multiplier serves each tap. The scanner is set to one
lane, the value of ``SCAN_LANES`` nearest the planned size. Both went into r02.

.. list-table::
   :header-rows: 1

   * - figure
     - r01
     - r02
   * - cells after synthesis
     - 154,876
     - 111,119
   * - area after synthesis (um2)
     - 29,374
     - 24,003

Not checked in this run: clock tree, routing, hold, IR drop and every
sign-off check beyond the floorplan check.
