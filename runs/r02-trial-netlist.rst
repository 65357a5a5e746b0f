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

The bench then gained cases for the survivors (commit ``882bd77``): held-off
corrected outputs, a one-cycle core reset on a receive transfer, a COMMIT after
an SRAM read, a scanner stop inside a window, branch-specific paths, and
warm-started blocks with adaptation off at line rate. The same check then gave
(428 seconds)::

   all: 90 % (at least 85), 27 of 30 caught
   control: 85 % (at least 70), 17 of 20 caught

Six mutants still survive. Each was tried and is listed with the reason it
is not caught:

.. list-table::
   :header-rows: 1

   * - place
     - mutant
     - what was tried, and why it survives
   * - clock root
     - scanner and update clock not forced on in reset
     - one-cycle and long core resets while muted, with six swaps after; the
       registers behind that gate hold only finished work when it closes, so
       no test shows it
   * - update lane squarer
     - a carry stuck
     - not caught; it needs a decision that depends on the energy of a block
       near full scale, which no stimulus here sets up, so it stays open
   * - selector, park write-back
     - write-back count bit inverted (branch 0 only)
     - 40 park-word reads after swaps match; a swap takes effect at an index
       of 3 modulo 4, so branch 0's only pending update lands before either
       write-back
   * - update divider
     - done stuck after load
     - the early done lasts one cycle inside a slot and is sampled only at the
       slot start
   * - scanner lane
     - branch pair select inverted
     - it only changes when kernel powers are summed, which repeats every 8
       cycles, so the sum is the same
   * - selector, park gate of branch 2
     - phase term stuck
     - the register loads the same stable value earlier; swaps of one branch
       are at least 128 slots apart

Synthesis and placement
-----------------------

Synthesis (``synth_stat.txt``)::

   111119  2.4E+04 cells
   Chip area for module '\\pimc': 24003.083340

Timing-driven global placement and ``repair_design`` left, at the start of
the timing repair in detailed placement (``3_place.log``)::

   WNS -427.127   StTNS -287210.3   violating endpoints 2016   worst u_datapath.u_kgen.ii_hi...

Narrowing the update lane took about 60 ps off the worst slack and more than
half of the failing endpoints against r01. The worst paths are still in the
kernel generator's products. The detailed placement repair had not ended when
the session stopped, so no final r02 placement figure exists, and the floorplan
check and ``signoff run --early`` were run on the r02 global placement instead:
both passed.
