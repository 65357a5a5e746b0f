Kamet-PIMC integration guide
============================

Kamet-PIMC cancels the passive intermodulation that the four transmit
branches of a 4T4R FDD radio unit leak into its four receive branches. It is
one flat ASAP7 hard macro with nine SRAMs, clocked at 1.0 GHz, with an
AHB-Lite slave for its configuration. It works with transmit signals from
-13.5 dBFS to -6 dBFS complex RMS (*Kamet-PIMC specification*, Transmit
level). This guide gives what you need to
place the block in a chip and connect it. The figures come from run r57 (a
run from an empty build folder) and its sign-off run, except the pin spans
below, which are r56's; *Open items* says
what is open.

Outline and pins
----------------

The die is 276.102 x 184.680 um (50,990.5 um2) with its origin at the lower
left corner, and the outline is frozen. Every signal pin sits on the die edge
that the *Kamet-PIMC interface* document gives for it, on M4 on the east and
west edges and on M5 on the north and south edges. Positions are along the
edge from the lower left corner, as in the abstract.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
     - span (um), run r56
   * - west
     - M4
     - 104
     - ``tx_valid``, ``tx_ready``, ``tx_i``, ``tx_q``
     - 57.1 to 69.2
   * - south
     - M5
     - 138
     - ``rx_valid``, ``rx_ready``, ``rx_i``, ``rx_q``, ``clk`` (137.1),
       ``rst_n`` (139.1)
     - 36.7 to 139.1
   * - north
     - M5
     - 136
     - ``cor_valid``, ``cor_ready``, ``cor_i``, ``cor_q``
     - 39.1 to 103.7
   * - east
     - M4
     - 88
     - AHB-Lite ports, ``hclk`` (87.9), ``hresetn`` (98.1)
     - 68.7 to 100.9
   * - east
     - M4
     - 17
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 45.1 to 59.1

The unread ``ahb_htrans[0]`` is placed at 68.7 um, next to the scan outputs.
Every data port has a buffer of its own next to its pin.

Clocks and resets
-----------------

``clk`` (1.0 GHz) runs the core, and ``hclk`` (250 MHz) the AHB-Lite register
file. The two clocks are asynchronous. Only the held configuration image, the
held status, their request and acknowledge toggles and the core-unavailable
level cross between them, each into a synchronizer or a register that a
synchronized toggle enables. You can therefore derive the two clocks from any
sources, and no phase relation between them is assumed.

Both resets are active low and synchronous to their own clocks, so the chip
must drive each from a register on that clock, within the budget below.
``rst_n`` must be asserted at power-on, because the core reset aligns the
configuration toggles of the two domains. One edge of it is enough. The two
power-on resets may end in either order, provided ``clk`` samples ``rst_n``
low no later than one ``hclk`` cycle after ``hresetn`` ends, as it does when
``rst_n`` is low from power-on with ``clk`` running. ``SRAM_RDATA0``,
``SRAM_RDATA1``, ``CFG_INDEX`` and ``CFG_COUNT`` then read 0 until the first
acknowledge. After every ``hresetn``, ``STATUS.READY`` reads 0 for four
``hclk`` edges and then follows the core.

.. list-table::
   :header-rows: 1

   * - reset asserted alone
     - effect
   * - ``rst_n``
     - Every core register returns to its reset value, the sample index
       restarts at 0 and the nine SRAMs are cleared. ``tx_ready``,
       ``rx_ready`` and ``cor_valid`` are low from the cycle after the edge
       that samples ``rst_n`` low until the clear has ended. The register
       file sees the core as unavailable, sends the configuration image
       again when the core returns and sets ``STATUS.LISTS_LOST``. The host
       must write the eligibility lists again, and both sample sources must
       restart at sample 0, once ``STATUS.BUSY`` reads 0 if sample 0 must
       run on the host's configuration.
   * - ``hresetn``
     - The register file returns to its reset values with ``LISTS_LOST`` set
       and sends that image once the reset ends. A transfer that was already
       sent still takes effect, exactly once, before it. The core keeps its
       traffic, and the default image takes effect at a recorded index.
       ``STATUS.BUSY`` reads 1 until that image has been acknowledged.

Port budgets
------------

Each budget is the part of the period that the chip may use outside the
block. It counts from the mean clock arrival at the block's registers, so a
path from a chip register to a block input must arrive within the budget
after that register's own clock, when both trees are balanced to the same
insertion. The minimum is 0 on every port, so the chip must hold an input
until the mean arrival of the block's clock. Sign-off drives each input with
``BUFx2_ASAP7_75t_R`` and loads each output with 10 fF. A weaker driver or a
heavier load takes time from the block's share, so the chip must match them or
budget the difference.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input (ns)
     - output (ns)
   * - ``tx_*``
     - ``clk``
     - 0.50
     - 0.50
   * - ``rx_*``
     - ``clk``
     - 0.40
     - 0.40
   * - ``cor_*``
     - ``clk``
     - 0.45
     - 0.45
   * - ``rst_n``
     - ``clk``
     - 0.50
     -
   * - ``ahb_*``
     - ``hclk``
     - 2.0
     - 1.8
   * - ``hresetn``
     - ``hclk``
     - 2.0
     -
   * - ``scan_in[6:0]``, ``scan_out[7:0]`` in function
     - ``clk``
     - 0.50
     - 0.50
   * - ``scan_in[7]`` in function
     - ``hclk``
     - 2.0
     -
   * - every port in the shift mode
     - tester, 100 MHz
     - 3.0
     - 3.0

The clock insertion delay of the block is given by the timing models (their
clock tree path arcs). In run r57 it is 538.6 ps on ``clk`` at SS, with a
skew of 78.0 ps at the rising edge, and 190.8 ps on ``hclk``. The block's own
targets are 600 ps of insertion at SS and 80 ps of skew. Balance the chip's
tree on the interface paths against the models rather than against the
targets.

Power
-----

The block takes its supply through straps on M8 and M9 at a 21.6 um pitch,
which the abstract gives as pins: VDD on 9 M8 and 13 M9 straps, VSS on 9 M8
and 13 M9 straps. The chip's straps must land on them. The block contains its
own grid below M8, with M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps
at 21.6 um, and a grid from each SRAM's M4 pins to M5 and M6.

The static drop passed the ir check of r57's sign-off run at 1.38% on VDD
(9.68 mV) and 1.38% on VSS, against 3% on each rail, at the sustained workload
with the SRAMs' assumed power of 2.5 mW for each history SRAM and 1.5 mW for
each park and score SRAM. The standard-cell power at full load and with the
carrier muted is in the *Kamet-PIMC idle power* document.

Keep-outs and routing layers
----------------------------

Signals inside the block use M2 to M7, and the grid uses M1 to M9. The
abstract obstructs the whole die on M1 to M9 outside the pins, so the chip
must not route over the block. Route to each pin from outside the die on the
pin's layer. Every SRAM has a 2 um halo inside the block.

Scan
----

Full scan uses eight chains of 2,215 or 2,216 flops (17,725 in all). Chain 7
begins in the ``hclk`` domain, and every chain ends in the ``clk`` domain. A
lockup latch (``DLLx1``) sits wherever a chain passes to another clock or
another branch of the tree. The chain order is in ``scan_chains.txt`` beside
the final database. In run r57 every chain shifts every bit as expected in
8,928 shift cycles.

In the shift mode ``scan_en`` is high, both ``clk`` and ``hclk`` carry one
100 MHz tester clock, and every clock gate is open. The shift constraints
time every port against that clock with a 3.0 ns budget, and cut hold from
the ``hclk`` flops to the data inputs of the other scan flops, which carry
nothing while every scan flop takes its scan input. In function you must hold
``scan_en`` low.

Views
-----

``make views`` writes every view from the final database and reads each back
in a fresh OpenROAD session, so that a view that does not load fails the
build. The LEF and the timing models are also committed in ``views/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - use
   * - layout
     - ``6_final.gds``
     - chip assembly, DRC and LVS
   * - abstract
     - ``pimc.lef``
     - floorplanning, placement and routing of the chip
   * - timing models
     - ``pimc_slow.lib`` (SS, 0.63 V, 100 C), ``pimc_typ.lib``,
       ``pimc_fast.lib`` (FF)
     - chip timing in function, with ``scan_en`` held low
   * - netlist
     - ``pimc.v``
     - gate-level simulation, equivalence and flat timing
   * - netlist with the physical cells
     - ``pimc_physical.v``
     - LVS, with fill, decap and tap cells
   * - parasitics
     - ``pimc_slow.spef``, ``pimc_typ.spef``, ``pimc_fast.spef``
     - flat timing of ``pimc.v`` at each corner
   * - constraints
     - ``pimc_func.sdc``, ``pimc_shift.sdc``
     - flat timing of the block in each mode, with every budget resolved to
       a reference register

The timing models take the block's clock tree from the extracted wires. The
SRAMs have typical-only views, so every figure that involves an SRAM is an
estimate, and sign-off derates the SRAMs by 10%.

Open items
----------

Run r57's sign-off command gives SIGNOFF PASS (setup +2.34 ps at SS, hold
+0.958 ps at FF), and the views in ``views/`` are r57's. The block's own
skew target is met with 2 ps to spare (78.0 ps at SS against 80 ps). The
pins moved along their edges against r56's, whose spans the table above
gives; the own pin-edge check passes on r57. Utilization at the first
floorplan is 51.33% against 52 +/- 0.5%, fixed by the frozen outline, so
the block is not released. The detailed router peaked at 48.9 GB resident
in r57, against the 47 GB of the
machine of these runs, which carried a swap file. The timing margins are small (above),
so leave the block's own hold margin at the top, as flat timing of a block
in a chip can read hold a few picoseconds worse than the block alone.
