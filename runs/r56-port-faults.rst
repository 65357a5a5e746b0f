r56: the port-fault change from an empty build folder
=====================================================

Run r56 is ``make signoff`` from an empty build folder at commit
``14fa15f``, with the Makefile's pinned 14 threads on the 15-core AMD EPYC
with 47 GB and the 16 GB swap file of record r49. It lays out the RTL that
mends six faults seen at the ports: the always-on root gate held open while
``rst_n`` is low (a one-edge reset at power-on could miss the core), the
stream ports closed from the edge that samples ``rst_n`` low, the returned
status kept through a core reset, the update lane and scanner cleared at
slot ``max(U, M + 4)`` after a short mute, a command held while the reset
image is pending, and the 8-bit kernel narrowing moved from bits 8 to 15 to
bits 4 to 11 (with the update step, score and energy shifts that keep their
meaning). The functional SDC cuts setup, not hold, from ``rst_n`` to the
always-on gate's enable.

A first start at ``2c9a33f`` (a full false path there) was stopped in global
placement after 20 minutes, when a review of the change showed that the full
exception also removed the hold check that guards the power-on edge.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 2.5 min
     - 113,316 cells (r54: 112,449)
   * - floorplan, scan flops, power grid
     - 2.1 min
     - 51.37% of the frozen core at the first floorplan
   * - global placement and stitching
     - 18.9 min
     -
   * - placement repair and legalization
     - 2.4 min
     - setup -0.3 ps at SS (1 endpoint)
   * - clock tree
     - 2.8 min
     -
   * - port registers, repair
     - 10.7 min
     - setup -50.9 ps, hold -26.2 ps after 17,710 hold buffers (r54: -43.3 ps and +4.9 ps after 12,488)
   * - global route, slew and hold repair
     - 11.3 min
     - 0 overflow (28.34%), setup -78.6 ps, hold -41.8 ps, then +5.0 ps after 989 hold buffers
   * - detailed route
     - 87.7 min
     - 0 violations after seven passes (28,447, 3,526, 2,178, 30, 4, 4, 0), peak 48,569,608 kB
   * - ECO and its extraction
     - 8.5 min
     - routed -83.9 ps and -6.4 ps; 3,447 flavour swaps, then +2.8 ps and +0.0 ps
   * - finish and views
     - about 15 min
     - read views at 2 h 45 min from the start

After the tree repair, on the placement estimate::

   clk   slow  17247 sinks  insertion  397.1 to  488.9 ps, mean  427.6, skew  91.8 ps
   setup at slow: WNS -50.9 ps, TNS -3577.8 ps
   hold at fast: WNS -26.2 ps, TNS -3733.2 ps
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The tree repair left hold short, where r54's met it: its repair stopped at
RSZ-0064 with 13,949 endpoints found at the start, the worst of them a scan
input pin (``u_cfg.u_req_sync.q``), which the repair holds to a larger
margin by a minimum delay on the SI pins. The global-route stage's own hold repair then closed hold with 989
buffers, and the ECO's swaps the rest. Why this netlist needs 5,200 more
hold buffers than r54's was not found.

Sign-off (``signoff run --record``, 39 minutes with the own checks)::

   FAIL  rebuilt      0 of 4 items passed
   FAIL  crossings    4 of 5 items passed
           fail unlisted/func: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_clkroot.u_gate_aon.u_cell.ENA (clk)
   PASS  slack        36 of 36 items passed
   SIGNOFF FAIL pimc (not signed off): 27 passed; failed: crossings, rebuilt

``rebuilt`` failed because the committed views were r54's, and
``crossings`` because the setup-only exception makes ``rst_n`` an
asynchronous input of the gate's enable. Commit ``68c16e5`` adds r56's
views and a static crossing entry with its reason; on r56's build
``signoff run --only rebuilt`` then passed 4 of 4 and ``--only crossings``
6 of 6. The sign-off command read the bench of ``bc4c9d2``, whose commits
after ``14fa15f`` change only the bench (the level trials at the stated
range, cases for three surviving mutants), the documents and the sign-off
configuration.

.. list-table::
   :header-rows: 1

   * - figure
     - r54
     - r56
   * - setup at SS (sign-off)
     - +2.26 ps
     - +2.80 ps
   * - hold at FF (sign-off)
     - +1.57 ps
     - +0.042 ps
   * - ``clk`` skew at SS (own check)
     - 88.9 ps
     - 82.8 ps
   * - ``clk`` insertion at SS
     - 548.5 ps
     - 489.3 ps
   * - standard-cell area
     - 18,680 um2
     - 18,964 um2
   * - wire
     - 1,013,910 um
     - 976,178 um
   * - IR drop, VDD and VSS
     - 1.56%, 1.44%
     - 1.69%, 1.35%
   * - SLVT share
     - 7.62%
     - 5.81%
   * - idle standard-cell power
     - 12.7%
     - 12.6%

The own checks pass scan shift (8 chains, 17,725 flops), SLVT share, pin
edges and the reset simulation, and fail utilization (51.37%) and skew
(82.8 ps), both in ``signoff/pending``. Hold at FF is +0.042 ps, on a scan
hop between two status flops, so the block has no hold margin left. The run
was not repeated, and the abstract's pins moved along their edges against
r54's.
