r02: trial netlist with the narrowed update lane and one scanner lane
=====================================================================

Commit ``79c3170`` narrowed the update lane's products to 16 bits and set
``SCAN_LANES`` to 1 after r01. This run took that RTL through synthesis and
the flow, and ran the sign-off command on the sources.

Sign-off on the sources
-----------------------

``signoff run signoff/pimc.toml --only lock,design,bench``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 25 s
   PASS  bench        16 of 16 items passed, 73 s
   figures: bench_cycles_per_ksample=16000 bench_rx_latency_cycles=2

``signoff run signoff/pimc.toml --only mutants`` (6 minutes 53 seconds)::

   fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 2 set aside)
   fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

Survivors, each with the test that should catch it:

.. list-table::
   :header-rows: 1

   * - place
     - mutant
     - missing test
   * - receive path, branch 1
     - reset of a path valid lost
     - core reset with a sample inside the receive path
   * - clock root
     - scanner and update clock not forced on in reset
     - core reset while muted
   * - selector, restore
     - bit of a negated magnitude stuck, restore never issued
     - restore of non-zero parked coefficients whose energy decides later
   * - receive path, branch 3
     - output slot selection stuck
     - backpressure patterns on branch 3
   * - update lane squarer
     - carry stuck
     - coefficients near full scale
   * - selector, park write-back
     - write-back count bit inverted, park gate phase stuck
     - park words of the outgoing block read after a swap
   * - update divider
     - done stuck after load
     - to be analysed
   * - history SRAM 3
     - no clear and no repeat in a stall
     - large step size right after a core reset, and line-rate stalls with
       an active block at ``j >= 1``
   * - scanner lane
     - branch pair inverted, discarded window counted
     - different paths per branch pair, and a window discarded by
       ``CTRL.SCAN``
   * - AHB register file
     - ``sram_go`` stuck at 1
     - a COMMIT after an SRAM write with changed write data

Synthesis and placement
-----------------------

Synthesis (``synth_stat.txt``)::

   111119  2.4E+04 cells
   Chip area for module '\\pimc': 24003.083340

The placement figures of this run are in the table of runs once it ends.
