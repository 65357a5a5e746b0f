r14: lockup latches between root branches, and strong root gates (trial)
=========================================================================

Trial r14 takes r13's synthesis, floorplan, scan flops and power grid, and
runs global placement with stitching, detailed placement, the tree and the
repair stage of the scripts of commit ``5572e3c`` at five threads, beside r13's detailed
router. It tests the two changes that r13's paths called for.

Changes
-------

- Scan stitching snakes the flops of each root branch of a chain's stripe in
  turn, and puts a lockup latch (``DLLx1``, clocked by the launching flop's
  clock) wherever the chain passes to another clock or root branch. A scan
  hop between branches is then launched on the falling edge, half a cycle
  away from the drift between branches.
- The root clock gates, those on a port buffer's net, become ``ICGx8DC``.

Results
-------

Chains 0 to 6 got two or three lockup latches each. Chain 7, whose head is
the ``hclk`` flops in the order of their places, got 162, because every
``hclk`` gate counted as a root branch of its own. Commit ``6831390``
takes ``hclk`` as one branch; it has not run yet::

   scan chain 0: 2216 flops, 2216 inverting stages, 2 lockup latches, tail g_scan\[0\].u_scan_lane.corr_chain\[0\]\[139\]$_DFF_P_
   scan chain 7: 2217 flops, 2217 inverting stages, 162 lockup latches, tail u_update.u_tap.g_block\[1\].total\[15\]$_DFF_P_
   root clock gates made ICGx8DC_ASAP7_75t_L: 4

Placement ended at -0.7 ps on ``clk`` (one endpoint), against +0.1 ps in
r11. The tree stage and the repair stage::

     clk round 0: 136 groups, latest 595.6 ps, 103 buffers added below 535.6 ps
   port registers moved in 79 groups and delayed with 74 buffers in 4.3 min, now -17.9 to 46.2 ps from the mean
   [INFO RSZ-0046] Found 6650 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6370 hold buffers.
   timing repair and legalization done in 15.3 min, 10749 hold buffers
   clk   slow  17251 sinks  insertion  456.2 to  589.5 ps, mean  491.7, skew 133.3 ps, SRAMs  477.9 to  543.2 ps
   clk   fast  17251 sinks  insertion  292.2 to  377.3 ps, mean  312.0, skew  85.2 ps, SRAMs  312.2 to  370.3 ps
   setup at slow: WNS -21.3 ps, TNS -1226.1 ps
   hold at fast: WNS -0.4 ps, TNS -0.4 ps

.. list-table::
   :header-rows: 1

   * - figure, after the repair stage
     - r13
     - r14
   * - hold WNS and TNS at FF
     - -53.7 ps, -7.3 ns
     - -0.4 ps, -0.4 ps
   * - hold endpoints found, instances added by hold repair
     - 8,085, 13,175
     - 6,650, 10,749
   * - setup WNS at SS
     - -33.8 ps
     - -21.3 ps
   * - latest register group after the tree (``clk``)
     - 636.5 ps
     - 595.6 ps
   * - ``clk`` insertion at SS, mean
     - 521.2 to 590.7 ps, 543.9 ps
     - 456.2 to 589.5 ps, 491.7 ps
   * - ``clk`` skew at SS and FF
     - 69.4 and 53.8 ps
     - 133.3 and 85.2 ps

Hold is met after the tree for the first time. Skew is worse: the earliest
``clk`` sinks now arrive 65 ps sooner, and this record does not yet say
which they are. The port-register step moved 79 groups (19 in r13). Global
and detailed routing of this trial have not run.
