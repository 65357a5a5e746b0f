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

Sign-off run
------------

``signoff run signoff/pimc.toml -j 12 --record`` on r23's results, with the
own checks and the idle power record beside it (figures in the targets
table of the README and in ``signoff/pending``):

.. list-table::
   :header-rows: 1

   * - check
     - r23
     - r18
   * - slack, setup
     - one endpoint at SS, -31.5 ps (``rst_n`` to the slot clock gate's
       enable)
     - 705 endpoints, -174.5 ps (no ECO)
   * - slack, hold
     - 275 endpoints at FF (-35.2 ps), 53 typical, 10 at SS (-26.8 ps)
     - 263 at FF (-23.6 ps), -36.0 ps at SS
   * - electrical, slew
     - 177 pins at SS, 131 typical, 135 at FF (worst 422 ps)
     - 55 at SS, 31 at FF (worst 435 ps)
   * - lvs
     - 2,323 shorts; every other item passes
     - 2,383 shorts
   * - drc
     - 15 rule classes beyond a stock block's in 107 windows
     - 12
   * - clocks
     - port registers pass; 70 clock pins over 60 ps of slew at the typical
       corner (worst 78.7 ps)
     - 2 port registers up to 110 ps from the mean; 15 clock pins (71.9 ps)
   * - rtl
     - passes (725 of 54,866 compare points on random cycles)
     - 1,488 registers not shown equal
   * - ir
     - 1.27% worst drop (VDD), 1.14% (VSS)
     - 1.33%
   * - routing
     - not ended when this record was written
     - 31 of 34 routing items fail

Of the 275 hold misses at FF, 238 are scan hops into ``SI`` pins, 33 data
inputs and 4 scan input ports; none is an SRAM input, where r18e had 63.
The hops that miss join registers on different branches of the tree, whose
routed arrivals spread wider (162.8 ps at SS in the skew check) than the
repair's estimate (112.8 ps).

The setup miss starts at the reset port, whose 500 ps input delay counts
from the registers' mean arrival, and ends on a clock gate's enable, whose
clock pin arrives about 175 ps before that mean::

   0.5000    1.0552 ^ input external delay
   0.0683    1.1235 ^ rst_n (in)
   0.0281    1.1516 ^ wire3423/Y (BUFx12f_ASAP7_75t_SL)
   0.0207    1.1722 v _172044_/Y (INVx1_ASAP7_75t_SL)
   0.0273    1.1996 v place25117/Y (BUFx6f_ASAP7_75t_SL)
   0.0493    1.2489 v place25114/Y (BUFx16f_ASAP7_75t_SL)
   0.0955    1.3443 v _204129_/Y (AO21x1_ASAP7_75t_SL)
   0.0001    1.3444 v u_seq.u_slot_gate.u_cell/ENA (ICGx2_ASAP7_75t_L)
  -0.0374    1.3129   library setup time
  -0.0315   slack (VIOLATED)
