r48: the last hold and slew misses mended by same-outline swaps
===============================================================

Run r48 takes run r47's routed database (commit ``360e642``, routed to zero
router violations) through the ECO stage of commit ``3dac235`` and on to the
views, in a copy of r47's build folder, at the Makefile's pinned 14 threads.
Every stage before the ECO is r47's: ``make views`` found their inputs'
hashes unchanged and started at the ECO, so its results are those that a run
of the same flow from an empty folder gives up to the ECO.

What r47 left
-------------

After r47's swaps the flow's own report and the sign-off command agreed
(hold -1.4 against -1.416 ps): 5 hold endpoints at FF, all from the gather's
``scan_opnd`` register into the scanner lane's ``line_in`` register, whose
capture clock comes 63 ps after the launch clock at FF; and 2 pins over the
320 ps slew limit at SS (323.7 ps), the A2 pins of ``_172083_`` and
``_174318_`` on ``u_datapath.u_coef.upd_coef[180]``, a 5-load net that an
INVx1 (LVT) drives. The swap ECO had nothing left to swap on the hold paths:
the launching flop, the two hold buffers and the inverter on each were RVT
already, the slowest flavour that the flow uses.

Trial 1: new buffers, routed incrementally (stopped)
----------------------------------------------------

An ECO stage that put a BUFx2 (RVT) in front of each of the 93 endpoints
under 3 ps at FF and gave the INVx1 the next drive strength, legalised those
94 cells alone (the rest locked; largest move 5.6 um), removed the wires of
the 94 nets that they touch, and ran ``global_route -start_incremental`` /
``-end_incremental`` and ``detailed_route`` in the same session. The flow's
estimate after the edits read hold +2.1 ps and setup met. The router,
started in a fresh session on the routed database, routed every net again:
track assignment took all 596,534 vertical and 433,117 horizontal wires,
and its pass 0 reached 30% after 6 min 20 s with 1,281 violations and
45.7 GB (r47's full route: 30% after 2 min 41 s with 32.0 GB). The run was
stopped there, since it costs a full route and more memory than the machine
has without swap. The stage was not committed.

Trial 2: the swaps, on the same database
----------------------------------------

Both misses can be mended without moving a wire:

- Slew: the INVx1's SLVT twin drives the same net with a faster edge; the
  two pins then read 281.5 ps at SS, and the inverter's own hold slack at FF
  goes from 64.4 to 60.1 ps.
- Hold: the capture flip-flop's RVT twin has a smaller hold requirement. On
  the 5 endpoints it gave 1.7 to 3.1 ps more hold slack at FF, with over
  700 ps of setup slack left at the D pins and more hold at the Q pins.

A first version also swapped clock gates and latches at hold endpoints and
read setup at SS 1.35 ns short in its own session; that database was not
read again. A second, with flip-flops alone, undid the swaps that failed
its checks and then also read setup 1.35 ns short in its session, while
its written database, read afresh, read setup met and hold +0.1 ps. The
stage now recomputes every delay after an undo (``sta::delays_invalid``),
and its own final figures then agree with a fresh reading.

In the committed stage, two flip-flop swaps (``u_rx.g_branch[1].fifo_value[10]``
and ``u_select.pair2[26]``) read setup at SS 1.35 and 0.81 ns short at the
moment they were made, and were undone. The same two swaps made alone on
the written database in a fresh session read setup met and hold at FF
+0.3 ps. Why the ECO's session read them so has not been found; the stage
is cautious there, at the cost of 0.2 ps of hold margin.

Result (``make views`` at ``3dac235``)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - extraction for the ECO
     - 1.0 min
     -
   * - ECO swaps
     - 4.5 min
     - setup swaps 4,107 + 192 + 19 cells (setup WNS 0.0 ps); slew swaps:
       2 pins, 1 driver, 0 pins over after; hold swaps 88 + 1 cells;
       register swaps 51 of 59 endpoints under 2 ps (8 undone); 4,459 cells
       swapped in all; setup WNS 0.0 ps, hold WNS +0.1 ps at FF, no pin over
       the slew limit
   * - fill, GDS
     - 5.9 min
     - on the final extraction: setup WNS 0.0 ps at SS, hold WNS +0.1 ps at FF
   * - views, each read back in a fresh session
     - 9.8 min (five sessions of 1.5 to 2.3 min, read-back 2.1 min)
     - every view loads; the LEF and the three timing models equal r47's
       byte for byte (``cmp``), so ``views/`` stays as committed

Sign-off command, slack and electrical only
-------------------------------------------

``signoff run signoff/pimc.toml --only slack,electrical -j 4`` on r48's
build folder at commit ``31a6151`` (the same flow as ``3dac235`` with the
pending rows for slack, electrical and rebuilt removed), run beside run r49's
first stages::

    PASS  electrical   13 of 13 items passed, 562 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 563 s
            note: paths that touch fakeram7_64x256, fakeram_256x64 are estimates: the timing views are typical only
    figures: period_ns=1 setup_slack_ns=2e-06 hold_slack_ns=9.2e-05
    SIGNOFF PARTIAL pimc (not signed off): 2 passed; not run: lock, design, ...

Setup is met by +0.002 ps and hold by +0.09 ps, in both modes at every
corner: the margins are small, and they are the figures that the flow's own
extraction gave (0.0 and +0.1 ps). The other checks were not run on r48.
