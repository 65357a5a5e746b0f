r42: a narrower balance window and SRAM pads rounded to nearest (trial)
======================================================================

On r38's global routes at SS, ``clk`` spread over 106.0 ps at the pins'
active edges. A list of every sink's arrival showed where the spread came
from:

* the two latest sinks were lockup latches, whose falling edge came 15 to
  64 ps after the rising edge at their neighbours on the same net. The skew
  check now measures every sink at the rising edge (commit ``b467f01``),
  which gives 92.0 ps;
* the three earliest sinks were history SRAMs (467.8 to 476.4 ps, against
  479.7 ps for the earliest flop). The tree stage pads an SRAM by the whole
  number of buffers below its gap to target, so H3, 26 ps short, got none;
* between those, 98% of the flops lay within 60 ps, the window that the
  balance step pads the register groups into.

The trial runs the tree, repair and global-route stages of commit
``b467f01`` on r41's placement at two threads, beside r41's router, with the
balance window at 45 ps instead of 60 and each SRAM padded by the buffer
count nearest its gap. The skew is measured on the global-route parasitics,
as in r38.

.. list-table::
   :header-rows: 1

   * - figure
     - r41 (as r38)
     - r42
   * - buffers for balance / SRAMs / hold after the repair
     - 169 / 29 / 8,854
     - 296 / 30 / 8,994
   * - SRAM clock pins after the repair, placement estimate at SS
     - 432.0 to 457.7 ps
     - 457.7 to 475.7 ps
   * - setup at SS / hold at FF after the repair
     - -22.3 / +1.0 ps
     - -22.5 / +1.5 ps
   * - global routes, after slew repair: setup at SS / hold at FF
     - -73.6 ps (TNS -22.9 ns) / -6.8 ps (TNS -0.03 ns)
     - -73.7 ps (TNS -21.8 ns) / -5.8 ps (TNS -0.04 ns)
   * - ``clk`` skew at the rising edge, SS / typical / FF
     - 92.0 ps at SS (r38)
     - 65.2 / 53.5 / 49.4 ps
   * - ``clk`` insertion at SS
     - 559.8 ps (r38)
     - 558.3 ps
   * - clock pins over 60 ps of slew at the typical corner
     - 14 (worst 66.8 ps, r38)
     - 7 (worst 66.3 ps)

The earliest sink is now a flop (493.1 ps) and the latest is the same
update-lane flop behind its step gate (558.3 ps). The lockup latches open at
up to 583.0 ps, which the check reports beside its verdict. Skew meets 80 ps
at every corner on the global routes, at the cost of 127 more pad buffers
and 140 more hold buffers, with setup and hold unchanged. Both changes are
taken into the flow. These are estimates from global-route parasitics until
a routed, extracted run repeats them.
