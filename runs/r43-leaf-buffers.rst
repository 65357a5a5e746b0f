r43: leaf buffers at their registers, and the global routes for the next run
============================================================================

On r42's global routes every clock pin over the 60 ps slew limit at the
typical corner (7 pins, up to 66.3 ps) hung on one net::

   net clknet_2_3__leaf_u_update.u_tap.step_clk sinks 7 span 41.2 x 9.2 um driver clkbuf_2_3__f_u_update.u_tap.step_clk BUFx16f_ASAP7_75t_L at 164.878 176.715

The tree builder had left that leaf buffer about 40 um from its seven
registers, so the wire to them set their slew. The tree stage now moves a
leaf buffer (one whose loads are all registers) that stands more than
20 um from the centre of its registers onto that centre, before the buffers
are legalized. 25 leaf buffers moved.

The run is ``make`` to the global routes at commit ``f8df0bd``, in a copy of
r41's build folder at 14 threads, so it starts at the tree stage on r41's
placement. Its global-route database is the one the next routed run starts
from. Skew and clock slew are measured on the global-route parasitics, as
in r42, and the idle power on the repaired tree (``4_cts.odb``) with
placement parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - r42
     - r43
   * - tree stage / repair stage
     - (two threads)
     - 8.0 / 22.4 min
   * - setup at SS / hold at FF after the repair
     - -22.5 / +1.5 ps
     - -25.6 / +1.5 ps (9,020 hold buffers)
   * - global routes, after slew repair: setup at SS
     - -73.7 ps (TNS -21.8 ns)
     - -79.7 ps (TNS -21.3 ns)
   * - global routes, after slew repair: hold at FF
     - -5.8 ps (TNS -0.04 ns)
     - -8.6 ps (TNS -0.14 ns)
   * - ``clk`` skew at the rising edge, SS / typical / FF
     - 65.2 / 53.5 / 49.4 ps
     - 69.8 / 56.8 / 52.8 ps
   * - ``clk`` insertion at SS
     - 558.3 ps
     - 559.5 ps
   * - clock pins over 60 ps of slew at the typical corner
     - 7 (worst 66.3 ps)
     - 0 (worst 45.4 ps, the clock pin of P3)

The global route has no overflow (28.78% of resources), and 204 buffers
came from its slew repair. The clock slew misses are gone at 4 to 5 ps
more skew, which still meets 80 ps at every corner, and 6 ps more setup
miss on the global routes, which the ECO's swaps are there to take.

``make idle-power`` on this run's repaired tree, at the typical corner with
placement parasitics, gives 13.4% (7.305 of 54.365 mW; clock 3.774 mW,
registers 1.737 mW idle) against the 15% limit, where r23's routed design
gave 22.2%. It is an estimate until a routed, extracted run repeats it.

The change is taken into the flow. These figures rest on global-route and
placement parasitics.

Run r44 is ``make signoff`` at commit ``832e951`` on this build folder. It
started at the route stage, since every earlier stage's inputs were
unchanged, and was stopped after the router's first pass when the session
ended: 28,279 violations in 60.8 minutes (13 h 19 min of processor time,
peak 43.4 GB), as in r41.
