r57: the register file's power-on acknowledge, from an empty build folder
=========================================================================

Run r57 is ``make signoff`` from an empty build folder at commit
``2a9a589``, with the Makefile's pinned 14 threads on the 15-core AMD EPYC
with 47 GB and the 16 GB swap file of record r49. It lays out one RTL change
in ``rtl/pimc_ahb.sv``: ``hresetn`` keeps ``flight`` only for a transfer that
was in flight, and ``believe`` waits for the quiet time after ``hresetn``
(four ``hclk`` edges). Before it, a power-on whose ``hresetn`` ended before
the core-unavailable level had crossed into ``hclk`` could load ``flight``
from the synchronizers' power-up values, believe an acknowledge that was
never asked for, and take the core's power-up status into ``CFG_INDEX``,
``CFG_COUNT`` and ``SRAM_RDATA``. No constraint or flow file changed.

The bench case: the resets run powers up with ``rst_n`` low for the first
``clk`` edge and ``hresetn`` low for the first ``hclk`` edge only, and
``bring_up`` reads ``CFG_INDEX``, ``CFG_COUNT``, ``SRAM_RDATA0`` and
``SRAM_RDATA1`` before the first acknowledge (0 each) and ``SRAM_RDATA``
again once the reset image is acknowledged (0). Over power-up seeds 1 to
2000 of the resets run, the RTL before the change failed 116 and this RTL
none. Seed 1207, now listed, fails the old RTL (``CFG_INDEX`` reads
``c22ad79c``; with the early reads left out, ``SRAM_RDATA0`` reads
``b85dc348`` after ``BUSY`` reads 0), still powers the always-on gate up
closed, and catches mutant 12 on the mutants check's netlist. Commits after
``2a9a589`` change the seed in ``design.json`` (a synthesis stamp input, of
which synthesis reads only the file list), the documents and the records;
the sign-off command read the bench and configuration of ``30c5536``.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 2.2 min
     - 113,027 cells in sign-off's count (r56: 113,316)
   * - floorplan, scan flops, power grid
     - 2.5 min
     - 51.33% of the frozen core at the first floorplan
   * - global placement and stitching
     - 22.2 min
     -
   * - placement repair and legalization
     - 2.7 min
     - setup -0.5 ps at SS (1 endpoint)
   * - clock tree
     - 3.7 min
     -
   * - port registers, repair
     - 16.1 min
     - setup -56.1 ps, hold -30.3 ps after 18,849 hold buffers (RSZ-0064; r56: -50.9 and -26.2 after 17,710)
   * - global route, slew and hold repair
     - 16.2 min
     - 0 overflow (28.51%), setup -75.7 ps, hold -35.5 ps, then +5.0 ps after 850 hold buffers
   * - detailed route
     - 117.2 min
     - 0 violations after seven passes (31,806, 3,720, 2,410, 60, 6, 6, 0), peak 48,861,940 kB resident for the whole make by ``/usr/bin/time`` (47,716.74 MB in the router's report)
   * - ECO and its extraction
     - 4.4 min
     - routed -71.7 ps and -2.3 ps; 3,591 flavour swaps, then +2.3 ps and +0.7 ps
   * - finish and views
     - about 13 min
     - read views at 3 h 28 min from the start

The detailed route took 29.5 minutes longer than r56's, mostly in its second
pass (43.0 against 32.5 minutes) with more violations to mend; the machine
had about 1 GB of the swap file in use then, with no paging seen by
``vmstat``.

The views were copied into ``views/`` when the flow started reading them
back, before the sign-off command began, and committed at ``9d077bb``.
Sign-off (``signoff run --record``, 51 minutes with the own checks)::

   PASS  rebuilt      4 of 4 items passed
   PASS  crossings    6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      5 of 5 items passed
   SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r56
     - r57
   * - setup at SS (sign-off)
     - +2.80 ps
     - +2.34 ps
   * - hold at FF (sign-off)
     - +0.042 ps
     - +0.958 ps
   * - ``clk`` skew at SS (own check)
     - 82.8 ps
     - 78.0 ps
   * - ``clk`` insertion at SS (own check)
     - 489.3 ps
     - 538.6 ps
   * - standard-cell area
     - 18,964 um2
     - 18,942 um2
   * - wire
     - 976,178 um
     - 981,354 um
   * - IR drop, worst
     - 1.69%
     - 1.38%
   * - SLVT share
     - 5.81%
     - 5.04%
   * - idle standard-cell power
     - 12.6%
     - 12.0%
   * - mutants, all and control
     - 96.7%, 80%
     - 100%, 80%

The own checks pass scan shift (8 chains, 17,725 flops, 8,928 cycles), SLVT
share, pin edges, the reset simulation and clock skew, and fail
utilization (51.33%), which stays in ``signoff/pending``. Skew met 80 ps with
2 ps to spare although the clock flow is r56's: the RTL change moved the
placement, and with it the padded branches behind the clock gates, whose
routed lateness record r52 to r54 describes. It is a result of this layout,
not a fix, and another RTL change can lose it. The run was not repeated.
