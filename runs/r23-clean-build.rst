r23: the whole flow from an empty build folder at commit 18d2b36
================================================================

Run r23 is ``make signoff`` in an empty build folder at commit ``18d2b36``,
the first full run with the commits after r18: synthesis that keeps arrays
as registers (trial r19), the frozen core taken as it is, the SRAM hang and
port-register fixes (trial r20), the shift constraints without hold on the
scan flops' data inputs (trial r22), and the ECO's extraction in a session
of its own (record r21). It ran in two make calls in the same checkout: the
target ``5_1_grt.odb`` at ``NUM_CORES=7``, then
``make -j3 signoff NUM_CORES=7 ROUTE_CORES=8 ROUTE_PASSES=1
SIGNOFF_CORES=12``, which found every earlier stage current by its stamps
and went on from the global routes. Trials r24 to r31 ran beside it on four
threads each.

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 4.4 min
     - 118,013 cells, 24,526 um2
   * - floorplan, scan flops, power grid
     - 4.9 min
     - 52.09% in the frozen core of 273.942 x 182.520 um
   * - global placement and stitching
     - 44.0 min
     - eight chains of 2,213 or 2,214 flops (17,711), two or three lockup latches each
   * - placement
     - 8.7 min
     - setup -0.4 ps (one endpoint)
   * - tree
     - 9.9 min
     - latest register group 615.6 ps at SS
   * - port registers and repair
     - 21.7 min
     - port registers -15.8 to +46.2 ps from the mean, none moved; setup
       -11.7 ps (TNS -0.27 ns), hold +0.3 ps after 7,963 hold buffers;
       ``clk`` insertion 501.2 to 614.0 ps, skew 112.8 ps (SS) and 63.3 ps (FF)
   * - global route
     - 24.7 min
     - no overflow (24.19%), 1,106,630 um; setup -96.1 ps (TNS -14.0 ns),
       hold -33.8 ps (TNS -0.89 ns)
   * - detailed route, one pass
     - 117.1 min, peak 42.2 GB at eight threads
     - 33,359 violations (37,039 counted by the router)
   * - ECO
     - 2.1 min extraction, 5.6 min swaps
     - setup -120.2 ps (TNS -5.65 ns) routed; 3,599 cells to SLVT
   * - fill, extraction, GDS
     - 13.3 min
     - 716,684 fillers; setup -31.2 ps (one endpoint), hold -35.2 ps
       (TNS -1.60 ns) at FF; ``clk`` skew 185.6 ps (SS) and 124.1 ps (FF),
       insertion up to 619.9 ps; 56%

Against r18, the repair after the tree ends 35.6 ps better in setup with
5,965 fewer hold buffers, and the ECO leaves one endpoint where r18
left 705. Hold is worse: the tree's hold buffers cover less once routed
(-33.8 ps at global route against r18's -17.7 ps). The router's pass took
13 minutes longer than r18's at the same thread count, with the same
violation count.
