r29: SRAM clock hang in more rounds (trial)
===========================================

In r23's tree the SRAM clock pins ended up between 88 ps early and 45 ps
late against their targets (the mean arrival of their input registers),
because the hang step pads each SRAM in two rounds with buffers of about
33 ps, rounding the count down, and the estimate of each pad is rough::

   P0 u_select.g_park\[0\].u_sram.u_macro   round 1:  624.7 ps for  580.0 ps
   P1 u_select.g_park\[1\].u_sram.u_macro   round 1:  492.6 ps for  580.7 ps

The trial rounds the pad count to the nearest and allows five rounds, on
r23's placement with the repair stage of commit ``9a95ac1`` (the SRAM hold
margin of r28), at four threads.

.. list-table::
   :header-rows: 1

   * - after the repair stage
     - r28 (r23's tree)
     - r29
   * - SRAM clock pins at SS
     - 501.2 to 562.8 ps
     - 523.7 to 562.8 ps
   * - ``clk`` insertion at SS
     - 501.2 to 614.0 ps
     - 503.0 to 614.0 ps
   * - ``clk`` skew at SS
     - 112.8 ps
     - 111.0 ps
   * - hold buffers
     - 8,429
     - 8,631
   * - setup at SS
     - -11.7 ps
     - -14.1 ps

The SRAMs moved closer to their targets, but the earliest register
(503.0 ps) now sets the skew, so it fell by 1.8 ps only, for 202 more hold
buffers and 2.4 ps of setup. Two SRAMs (P0 and the score SRAM) start late
from their first net, which no pad can mend. The change was not taken: the
skew lies in the registers' spread, which record r30 traces.
