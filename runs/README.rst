Kamet-PIMC runs
===============

Each row is one run of the flow or of the sign-off command. A record in this
folder gives the cause and fix of every run that decided something. WNS and
TNS are setup figures on ``clk`` at the slow corner (SS, 0.63 V, 100 C) with
5% derates, 30 ps uncertainty and ideal clocks, except in r10, the first run
with a clock tree, and r11, where clocks are propagated. Hold is reported from r10 on,
at the fast corner.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - cells (synthesis)
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2, std cells + SRAMs)
   * - r01
     - d4f64af
     - detailed placement
     - 154,876
     - -486.5
     - -670.4
     - not run
     - not run
     - not run
     - 29,374 after synthesis
   * - r02
     - 79c3170
     - global placement, then detailed placement with repair (not finished)
     - 111,119
     - -427.1
     - -287.2
     - not run
     - not run
     - not run
     - 24,003 after synthesis
   * - r03
     - 79c3170
     - detailed placement with repair (worst 20% of endpoints)
     - 110,850
     - -380.6
     - -318.5
     - not run
     - not run
     - not run
     - 23,967 after synthesis; 26,566 placed (54% of the core)
   * - r04
     - 87eff30
     - detailed placement with repair (every endpoint)
     - 123,784
     - -189.5
     - -38.0
     - not run
     - not run
     - not run
     - 24,972 after synthesis
   * - r05
     - a9cc6ab
     - global placement (stopped for r06)
     - 124,672
     - -171.2 (global placement, before repair)
     - -45.4
     - not run
     - not run
     - not run
     - 25,103 after synthesis
   * - r06
     - 81dcc68
     - detailed placement with repair
     - 122,346
     - -111.6
     - -22.3
     - not run
     - not run
     - not run
     - 27,227 placed (53%)
   * - r08
     - 0a71d0a (RTL), f4fcb9c (flow)
     - detailed placement with repair
     - 122,392
     - +0.9
     - 0
     - not run
     - not run
     - not run
     - 24,929 after synthesis; 27,034 placed (53%)
   * - r09
     - 17e31aa (RTL), f4fcb9c (flow)
     - detailed placement with repair
     - 117,668
     - +0.1
     - 0
     - not run
     - not run
     - not run
     - 24,483 after synthesis; 26,648 placed (53%)
   * - r10
     - 0a71d0a (RTL), r08's placement, clock-tree stage of this commit
     - clock tree with repair at both corners
     - as r08
     - -13.3 (propagated clocks)
     - -0.4
     - WNS -58.9 ps, TNS -30.0 ns at FF, 16,958 hold buffers
     - 0 at global route (23.4% of the M2 to M7 resources)
     - not run
     - not measured
   * - r11
     - 17e31aa (RTL), flow from 95690d5 to 285c7a2
     - detailed route, first pass (41,625 violations), stopped in the second
     - 117,659
     - -49.1 after the tree, -140.8 at global route (propagated clocks)
     - -1.3 after the tree, -27.6 at global route
     - WNS -82.5 ps, TNS -45.8 ns at FF after the tree (5,057 hold buffers, 19,031 instances added); -114.9 ps at global route
     - 0 at global route (24.2% of the M2 to M7 resources)
     - 41,625 after the router's first pass
     - 26,648 placed; 28,830 after the tree (58% of the core)
   * - r11b
     - 92d2e0e (repair stage), on a copy of r11's tree
     - global route (trial)
     - as r11
     - -19.3 after the tree, -118.4 at global route (propagated clocks)
     - -0.9 after the tree, -24.2 at global route
     - WNS -82.5 ps, TNS -43.4 ns at FF after the tree (18,385 instances added); -100.2 ps at global route
     - 0 at global route (24.0% of the M2 to M7 resources)
     - not run
     - 28,752 after the tree
   * - r12
     - 92d2e0e (repair stage) and f7f8339 (routing), on r11b's global routes
     - detailed route, first pass (40,840 violations), stopped in the second
     - as r11
     - as r11b
     - as r11b
     - as r11b
     - as r11b
     - 40,840 after the router's first pass
     - as r11b
   * - r13
     - 706d812, from r11's placement
     - detailed route, one pass (41,134 violations), fill and GDS; sign-off run
     - as r11
     - -33.8 after the tree, -97.9 at global route, -80.4 after its setup repair, -75.6 routed
     - -1.2 after the tree, -27.1 at global route, -4.0 after its setup repair, -3.0 routed
     - WNS -53.7 ps, TNS -7.3 ns at FF after the tree (13,175 instances added); -31.5 ps at global route, -40.8 ps after its setup repair, -55.7 ps (TNS -11.4 ns) routed
     - 0 at global route before the setup repair (23.7% of the M2 to M7 resources)
     - 41,134 after the router's one pass
     - 28,307 after fill (57% of the core)
   * - r14
     - 5572e3c (stitching, tree), from r13's power grid
     - repair after the tree (trial)
     - as r11
     - -0.7 after placement, -21.3 after the tree
     - -1.2 after the tree
     - WNS -0.4 ps, TNS -0.4 ps at FF after the tree (10,749 instances added)
     - not run
     - not run
     - 26,690 placed
   * - r15
     - e3b87e1, from an empty build folder
     - detailed route, one pass (33,727 violations), fill, GDS, views; whole sign-off run and own checks
     - 117,659
     - -33.7 after placement (``scan_en``), -20.7 after the tree, -94.2 at global route (no setup repair), -89.7 routed
     - -0.69 after the tree, -18.0 at global route, -7.2 routed
     - WNS -0.7 ps at FF after the tree (12,238 hold buffers); -34.0 ps at global route, -28.8 ps (TNS -2.1 ns) routed
     - 0 at global route (24.1% of the M2 to M7 resources)
     - 33,727 after the router's one pass; sign-off DRC 15 rule classes beyond a stock block's
     - 28,341 after the tree and after fill (57% of the core)
   * - r16
     - 92d2e0e with SLVT clock cells, on r14's placement
     - clock tree (trial)
     - as r11
     - not reported
     - not reported
     - not run
     - not run
     - not run
     - as r14
   * - r17
     - e3b87e1 with SLVT clock cells, on r15's placement
     - repair after the tree (trial)
     - as r15
     - -56.2 after the tree
     - -0.17 after the tree
     - WNS +2.8 ps at FF after the tree (9,029 hold buffers)
     - not run
     - not run
     - 28,178 after the tree (56% of the core)
   * - r18
     - d8b2d2b (fdd0314 after routing), from an empty build folder
     - detailed route, one pass (33,567 violations), fill, GDS, views; whole sign-off run with --record, own checks and idle power under make
     - 117,659
     - -0.1 after placement, -47.3 after the tree, -129.4 at global route (no setup repair), -174.5 routed
     - -7.1 after the tree, -42.0 at global route, -15.7 routed
     - WNS -1.4 ps at FF after the tree (13,928 hold buffers); -17.7 ps at global route, -23.6 ps (TNS -1.06 ns) routed
     - 0 at global route (24.19%)
     - 33,567 after the router's one pass; sign-off DRC 12 rule classes beyond a stock block's
     - 28,458 after the tree and after fill (57% of the core)
   * - r18e
     - 58da276, on r18's routed design
     - flavour-swap ECO (7,358 cells to SLVT), fill, GDS, views; whole sign-off run
     - as r18
     - +0.3 routed after the ECO (finish stage's extraction)
     - 0.0 routed after the ECO
     - WNS -23.6 ps (TNS -1.27 ns) routed after the ECO; sign-off: setup met everywhere, hold -36.1 ps (SS) and -23.6 ps (FF)
     - as r18
     - sign-off DRC 20 of 22 items fail, 38,888 V1.M2.EN.2 markers among them (router's patches lost in the ECO's session)
     - as r18
   * - r19
     - a9766b7 (synthesis only)
     - synthesis; sign-off's rtl check on its netlist (trial)
     - 118,013
     - not run
     - not run
     - not run
     - not run
     - not run
     - 24,526 after synthesis
   * - r20
     - 61b86e8, on r18's placement
     - tree and repair after the tree (trial)
     - as r18
     - -44.8 after the tree
     - -9.2 after the tree
     - WNS +1.0 ps at FF after the tree (12,474 hold buffers)
     - not run
     - not run
     - 28,286 after the tree (57% of the core)
   * - r21
     - 45f5e95 and 58da276, on r18's databases
     - flavour-swap ECO after the repair stage and on the routed design (trial)
     - as r18
     - +0.3 routed after the swaps (-174.5 before)
     - 0.0 routed after the swaps (-15.9 before)
     - WNS -23.6 ps routed, unchanged
     - not run
     - not run
     - as r18
   * - r22
     - 61b86e8 without the flow's hold from hclk to clk, on trial r20's tree
     - repair after the tree without hold from hclk to clk (trial)
     - as r18
     - -40.8 after the tree
     - -8.7 after the tree
     - WNS +1.0 ps at FF after the tree (8,891 hold buffers)
     - not run
     - not run
     - 28,024 after the tree (56% of the core)
   * - r23
     - 18d2b36, from an empty build folder
     - detailed route, one pass (33,359 violations), flavour-swap ECO (3,599 cells to SLVT), fill, GDS, views; whole sign-off run with --record, own checks and idle power under make
     - 118,013
     - -0.4 after placement, -11.7 after the tree, -96.1 at global route (no setup repair), -120.2 routed, -31.2 after the ECO (one endpoint)
     - -0.27 after the tree, -14.0 at global route, -5.65 routed, -0.03 after the ECO
     - WNS +0.3 ps at FF after the tree (7,963 hold buffers); -33.8 ps at global route, -35.2 ps (TNS -1.60 ns) routed
     - 0 at global route (24.19%)
     - 33,359 after the router's one pass
     - 27,868 after fill (56% of the core)
   * - r24
     - 18d2b36, on r18's routed design
     - a second detailed route on the routed database (trial, stopped in its first pass)
     - as r18
     - not reported
     - not reported
     - not reported
     - as r18
     - not reported (the router started over)
     - as r18
   * - r25
     - 18d2b36 with slew and hold repair and new layer adjustments at global route, on trial r22's tree
     - global route, slew repair; hold repair stopped (trial)
     - as r18
     - -97.8 at global route
     - -30.3 at global route
     - WNS -17.2 ps at FF, -15.8 ps at SS, at global route
     - 0 (25.42%)
     - not run
     - as r22
   * - r26
     - 18d2b36 with SRAM clocks 30 ps ahead, on r23's placement
     - tree and repair after the tree (trial)
     - as r23
     - -14.4 after the tree
     - -0.43 after the tree
     - WNS +0.8 ps at FF after the tree (8,399 hold buffers)
     - not run
     - not run
     - not reported
   * - r27
     - 18d2b36 with slew repair at global route, on r23's tree
     - global route with slew repair (trial)
     - as r23
     - -96.1 at global route, -81.6 after the slew repair
     - -14.0 at global route, -16.1 after the slew repair
     - WNS -33.8 ps at FF at global route, -27.9 ps after the slew repair
     - 0 (24.19%)
     - not run
     - not reported
   * - r28
     - 18d2b36 with 30 ps hold uncertainty at the SRAM clock pins during hold repair, on r23's tree
     - repair after the tree (trial)
     - as r23
     - -11.7 after the tree
     - -0.27 after the tree
     - WNS +0.3 ps at FF after the tree (8,429 hold buffers); SRAM inputs +19.3 ps or more
     - not run
     - not run
     - not reported
   * - r29
     - 9a95ac1 with the SRAM hang in up to five rounds, on r23's placement
     - tree and repair after the tree (trial)
     - as r23
     - -14.1 after the tree
     - -0.26 after the tree
     - WNS +0.3 ps at FF after the tree (8,631 hold buffers)
     - not run
     - not run
     - not reported
   * - r30
     - b92ed3f with every bank clock gate made ICGx4, on r23's placement
     - tree and repair after the tree (trial)
     - as r23
     - -11.6 after the tree
     - -0.39 after the tree
     - WNS -0.4 ps at FF after the tree (8,289 hold buffers)
     - not run
     - not run
     - not reported
   * - r31
     - 9a95ac1 with the ECO's constraints read after its parasitics, on r23's routed design
     - flavour-swap ECO (trial)
     - as r23
     - -120.2 routed, -31.1 after 3,504 swaps
     - -5.26 routed
     - WNS -35.2 ps at FF routed
     - as r23
     - as r23
     - as r23
   * - r32
     - dbf1d0c on r23's repaired tree, with one site of cell padding and layer adjustments of 0.5 on M2 and 0.4 on M3 (trial)
     - detailed route, stopped 90% into the third pass (3,378 violations after the second, 2,063 then)
     - as r23
     - -79.3 at global route, -88.1 after its slew repair
     - -19.1 at global route
     - -20.8 ps at FF at global route
     - 0 at global route (27.04%)
     - 30,975 after the first pass (r23: 37,039), 3,378 after the second
     - as r23
   * - r33
     - dbf1d0c with a clock rule on M5 to M7, bank gates at their sinks and trunk delay below the root gates, on r23's placement (trial)
     - global route
     - as r23
     - -14.9 after the tree, -245.8 at global route
     - -0.94 after the tree, -35.6 at global route
     - +3.6 ps at FF after the tree (5,136 hold buffers), -117.6 ps at global route
     - 0 at global route
     - not run
     - not reported
   * - r34
     - dbf1d0c with the scan chains reordered by leaf clock net after the tree, on r23's tree (trial)
     - global route
     - as r23
     - -14.1 after the tree, -97.7 at global route
     - -0.82 after the tree
     - +2.4 ps at FF after the tree (9,901 hold buffers), -11.6 ps at global route, no SI pin failing
     - 0 at global route
     - not run
     - not reported
   * - r35
     - dbf1d0c with cell padding and routability-driven placement, on r23's grid (trial)
     - detailed placement
     - as r23
     - +0.2 after placement
     - 0.0 after placement
     - not run
     - not run
     - not run
     - 26,916 placed (54%)
   * - r36
     - 8a013a9, the changed RTL of 3b0d55e
     - detailed placement, stopped in its timing repair (scan_en chain)
     - 112,449
     - -1,248.3 at the start of the placement repair
     - -6.74 (start of the repair)
     - not run
     - not run
     - not run
     - 14,596 after synthesis
   * - r37
     - 03433cc to the placement, fb7bae6 for the tree, 53f1733 for the repair and global route (those two run by hand on make's tree, see its record)
     - global route with slew repair
     - 112,449
     - -5.7 after placement, -20.1 after the tree, -68.9 on the global routes
     - -1.06 after the tree, -20.6 on the global routes
     - +2.6 ps at FF after the tree (9,757 hold buffers), -5.8 ps (TNS -0.04 ns) on the global routes
     - 0 at global route (28.89%)
     - not run
     - 26,723 placed (53%)
   * - r38
     - 77c15da's tree on r37's placement (trial)
     - global route with slew repair
     - as r37
     - -22.3 after the tree, -73.8 on the global routes
     - -1.49 after the tree, -22.8 on the global routes
     - +1.0 ps at FF after the tree (8,854 hold buffers), -4.9 ps (TNS -0.02 ns) on the global routes
     - 0 at global route (28.90%)
     - not run
     - not reported
   * - r40
     - 13d980c, the route stage on r32's global routes at 14 threads (trial)
     - detailed route, stopped at a fifth of the first pass
     - as r23
     - not reported
     - not reported
     - not reported
     - as r32
     - not counted
     - as r32
   * - r41
     - 13d980c (make signoff in the cached build folder, 14 threads)
     - detailed route, stopped 40% into its second pass
     - 112,449
     - -5.7 after placement, -22.3 after the tree, -73.6 on the global routes
     - -1.49 after the tree, -22.9 on the global routes
     - +1.0 ps at FF after the tree (8,854 hold buffers), -6.8 ps (TNS -0.03 ns) on the global routes
     - 0 at global route (28.90%)
     - 28,098 after the router's first pass
     - 26,723 placed (53%)
   * - r42
     - b467f01's tree, balance window and SRAM pads on r41's placement (trial)
     - global route with slew repair
     - as r37
     - -22.5 after the tree, -73.7 on the global routes
     - -1.62 after the tree, -21.8 on the global routes
     - +1.5 ps at FF after the tree (8,994 hold buffers), -5.8 ps (TNS -0.04 ns) on the global routes
     - 0 at global route
     - not run
     - 28,249 after the repair (56%)
   * - r43
     - f8df0bd, make to the global routes in a copy of r41's build folder
     - global route with slew repair
     - as r37
     - -25.6 after the tree, -79.7 on the global routes
     - -1.72 after the tree, -21.3 on the global routes
     - +1.5 ps at FF after the tree (9,020 hold buffers), -8.6 ps (TNS -0.14 ns) on the global routes
     - 0 at global route (28.78%)
     - not run
     - not reported
   * - r44
     - 832e951 (make signoff on r43's build folder, 14 threads)
     - detailed route, stopped after its first pass
     - as r37
     - as r43
     - as r43
     - as r43
     - as r43
     - 28,279 after the router's first pass
     - as r43
   * - r46
     - bd6e8ba, make signoff from an empty build folder, 14 threads
     - views (their read-back failed); sign-off command and own checks run by hand
     - 112,449
     - -78.3 on the global routes, -64.4 routed, 0.0 after the ECO; sign-off +0.018 at SS
     - -21.5 on the global routes, -4.53 routed, 0 after the ECO
     - -13.0 ps routed, -7.4 ps at FF in sign-off (1 endpoint, from rst_n)
     - 0 at global route (28.77%)
     - 0 router violations; sign-off drc and lvs clean
     - 18,381 std cells (sign-off)
   * - r47
     - 360e642, make signoff from an empty build folder, 14 threads
     - fill and GDS; the router was killed for want of memory in its second pass and started again with swap
     - 112,449
     - -40.9 after the tree, -78.1 on the global routes, -76.6 routed, 0.0 after the ECO
     - -3.12 after the tree, -24.9 on the global routes, -7.28 routed, 0 after the ECO
     - +1.5 ps at FF after the tree (12,488 hold buffers), -6.6 ps on the global routes, -8.3 routed, -1.4 ps after the ECO (5 endpoints)
     - 0 at global route (29.22%)
     - 0 router violations; sign-off not run
     - not measured
   * - r48
     - 3dac235 (ECO and after, on r47's routed database), 14 threads
     - views; sign-off's slack and electrical checks alone
     - as r47
     - 0.0 after the ECO; sign-off +0.002 at every corner
     - 0 after the ECO
     - +0.1 ps at FF after the ECO (51 flip-flops swapped to RVT); sign-off +0.09 ps
     - as r47
     - as r47
     - not measured
   * - r49
     - 31a6151, make signoff in a fresh clone from an empty build folder, 14 threads
     - sign-off command, own checks and idle power
     - 112,449
     - -40.9 after the tree, -77.7 on the global routes, -61.0 routed, +0.1 after the ECO; sign-off -0.32 at SS (2 endpoints from tx_i)
     - -3.12 after the tree, -24.7 on the global routes, -6.83 routed, 0 after the ECO
     - +1.5 ps at FF after the tree (12,488 hold buffers), -6.6 on the global routes, -9.3 routed, -0.2 after the ECO; sign-off -0.21 ps (1 endpoint)
     - 0 at global route (29.22%)
     - 0 router violations (88.5 min, 48.4 GB with swap); sign-off drc, lvs and routing clean
     - 18,649 std cells (sign-off)
   * - r50
     - 5c9dc8c (ECO and after, on r49's routed database)
     - fill and GDS, stopped in the views
     - as r49
     - +0.1 after the ECO
     - 0 after the ECO
     - +0.2 ps after the ECO
     - as r49
     - as r49
     - not measured
   * - r51
     - 8cced09 (ECO and after, on r49's routed database), sign-off at 7c327f2 (views only added)
     - views, then make signoff on the same build folder
     - as r49
     - +2.3 after the ECO; sign-off +2.29 at SS, SIGNOFF PASS
     - 0 after the ECO
     - +0.2 ps after the ECO; sign-off +0.25 ps at FF
     - as r49
     - as r49; sign-off drc, lvs and routing clean
     - 18,649 std cells (sign-off)
   * - r52
     - 410faf5, from empty
     - global route (stopped)
     - 112,449, as r49
     - as r49 through the tree database; not read after the tree repair, whose mirroring differed from r49's
     - not read
     - not read
     - not read
     - not run
     - as r49
   * - r53
     - 4d0c51e, restart at the tree repair from r52's tree database
     - detailed route, lost in its later passes when the machine was shut down
     - as r49
     - -43.3 after the tree repair, -81.9 at global route
     - not recorded (logs lost)
     - +4.9 ps after the tree repair; -18.8 ps after the slew repair on the global routes, +5.0 ps after 348 hold buffers there
     - not recorded (logs lost)
     - 28,384 after the first router pass
     - as r49
   * - r53b
     - 4d0c51e, the same restart as r53 in another folder
     - global route, lost with the machine
     - as r49
     - as r53 (``4_cts.odb`` and ``5_1_grt.odb`` equal r53's byte for byte)
     - as r53
     - as r53
     - as r53
     - not run
     - as r49
   * - r54
     - 4d0c51e, from empty; rebuilt again at a046042 (views only added)
     - make signoff
     - 112,449
     - -43.3 after the tree repair, -81.9 at global route, -74.5 routed; +2.2 after the ECO; sign-off +2.26 at SS
     - -3.98 after the tree repair, -24.8 at global route, -7.43 routed; 0 after the ECO
     - +4.9 ps after the tree repair; -18.8 ps, then +5.0 ps after 348 hold buffers at global route; -1.7 ps routed; +1.6 ps after the ECO; sign-off +1.57 ps at FF
     - 0 (29.67%)
     - 0 after seven router passes; sign-off drc, lvs and routing clean
     - 18,680 std cells (sign-off)
   * - r54b
     - 4d0c51e, detailed route again from r54's global-route database
     - detailed route
     - as r54
     - as r54
     - as r54
     - as r54
     - as r54
     - as r54 at every pass; ``5_route.odb`` equal to r54's byte for byte
     - as r54
   * - r54c
     - 4d0c51e, ECO, finish and views again on r54's routed database
     - views
     - as r54
     - as r54 (every database, netlist and view equal to r54's)
     - as r54
     - as r54
     - as r54
     - as r54
     - as r54
   * - t55
     - trial on a046042: the tree stage's balance timed on global routes (not committed)
     - clock tree, stopped by GRT-0116 in its first incremental reroute
     - as r54
     - not reached; r54's global routes give 72.5 ps of ``clk`` skew at SS against 88.9 ps routed
     - not reached
     - not reached
     - congestion after 249 unlegalized pad buffers
     - not run
     - as r54
   * - r56
     - 14fa15f, from empty (the port-fault change); views and a crossing entry committed at 68c16e5
     - make signoff
     - 113,316
     - -0.3 placed; -50.9 after the tree repair, -78.6 at global route, -83.9 routed; +2.8 after the ECO; sign-off +2.80 at SS
     - -3.58 after the tree repair, -23.2 at global route, -6.53 routed; 0 after the ECO
     - -26.2 ps after the tree repair (17,710 buffers); -41.8 ps, then +5.0 ps after 989 hold buffers at global route; -6.4 ps routed; +0.0 ps after the ECO; sign-off +0.042 ps at FF
     - 0 (28.34%)
     - 0 after seven router passes; sign-off drc, lvs and routing clean
     - 18,964 std cells (sign-off)
   * - r57
     - 2a9a589, from empty (the register file's power-on acknowledge); views committed at 9d077bb
     - make signoff
     - 113,027
     - -0.5 placed; -56.1 after the tree repair, -75.7 at global route, -71.7 routed; +2.3 after the ECO; sign-off +2.34 at SS
     - -3.53 after the tree repair, -21.5 at global route, -5.82 routed; 0 after the ECO
     - -30.3 ps after the tree repair (18,849 buffers); -35.5 ps, then +5.0 ps after 850 hold buffers at global route; -2.3 ps routed; +0.7 ps after the ECO; sign-off +0.958 ps at FF
     - 0 (28.51%)
     - 0 after seven router passes; sign-off drc, lvs and routing clean
     - 18,942 std cells (sign-off)
   * - r58
     - b2149c7, from empty (STATUS.READY after hresetn)
     - make signoff, stopped in its finish or views steps; sign-off not run
     - not read
     - -0.6 placed; -48.1 after the tree repair, -115.3 at global route, -101.4 routed; +2.3 after the ECO
     - -5.66 after the tree repair, -37.3 at global route, -12.8 routed
     - -27.9 ps after the tree repair (17,913 buffers); -26.2 ps, then +5.0 ps after 181 hold buffers at global route; -23.3 ps routed; -20.8 ps after the ECO (two endpoints left)
     - 0 (29.70%)
     - 0 after eight router passes
     - not read
   * - ci
     - 7fe5654
     - global placement (the CI flow), in a fresh clone
     - as r02
     - not reported
     - not reported
     - not run
     - not run
     - not run
     - as r02

The r02 figures are those at the start of the timing repair in detailed
placement, after timing-driven global placement and ``repair_design``. The
``ci`` row is a run of ``.ci/run`` in a fresh clone, which ended with exit 0 in
about 60 minutes: the floorplan check passed, ``signoff run --early`` passed 5
of 5 checks (23 of 23 sdc items), the four-state reset check passed and
rejected the bad netlist, and the sign-off run on the sources was open only on
mutants, which a later commit closed.

Run r03 is the same RTL as r02 taken through the whole flow at two threads
(83.5 minutes). Its core is 271.404 x 180.360 um (52.00% at the first
floorplan, 52.34% with taps), its die 273.564 x 182.520 um, and its placed
cells are 95,137 RVT and 26,206 LVT with no SLVT. ``hclk`` meets with
+1,248.8 ps. The worst path runs from the configuration's triple table through
the kernel generator's operand select and half a multiplier in one stage. The
floorplan check passed all 45 items, and it failed with seven items on a copy
of the database with H0 turned to R0 and one chain cut.

Records: ``r01-first-synthesis.rst``, ``r02-trial-netlist.rst``,
``r04-booth-synthesis.rst``, ``r06-register-copies.rst`` (r05 and r06),
``r08-placement-met.rst``, ``r09-operand-registers.rst``, ``r10-first-clock-tree.rst``,
``r11-first-full-pass.rst``, ``r12-one-router-pass.rst``,
``r13-clock-port-and-hold.rst``, ``r14-branch-lockups.rst``,
``r15-clean-build.rst``, ``r16-slvt-tree.rst``, ``r17-slvt-tree-repair.rst``,
``r18-clean-build.rst`` (r18 and r18e), ``r19-register-names.rst``,
``r20-sram-hang-port-registers.rst``, ``r21-flavour-swap-eco.rst``,
``r22-shift-data-hold.rst``, ``r23-clean-build.rst``, ``r24-route-resume.rst``,
``r25-global-route-hold.rst``, ``r26-sram-clock-lead.rst``,
``r27-global-route-slew.rst``, ``r28-sram-hold-margin.rst``,
``r29-sram-hang-rounds.rst``, ``r30-bank-gates.rst``,
``r31-eco-constraint-order.rst``, ``r32-route-padding.rst``,
``r33-clock-tree.rst``, ``r34-scan-order.rst``, ``r35-placement-padding.rst``,
``r36-scan-enable-chain.rst``, ``r37-changed-rtl.rst``, ``r38-bank-gates.rst``, ``r40-router-threads.rst``, ``r41-router-passes.rst``,
``r42-balance-window.rst``, ``r43-leaf-buffers.rst``, ``r46-clean-build.rst`` (r46 and r47),
``r48-eco-swaps.rst``, ``r49-release-run.rst`` (r49 to r51),
``r52-repeatability.rst`` (r52 to r54), ``r56-port-faults.rst``,
``r57-power-on-acknowledge.rst``, ``r58-status-ready.rst``, and the
mutant record ``m01-mutant-survivors.rst``. Run r07 (commit ``3d6d27e``) was stopped in global
placement when r08 took its RTL with more fixes.
