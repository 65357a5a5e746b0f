r46: the changed RTL from an empty build folder, routed to zero violations
==========================================================================

Run r46 is ``make signoff`` at commit ``bd6e8ba`` in an empty build folder,
with the Makefile's pinned 14 threads. It is the first run of the changed
RTL through the router to the end, and the first of the project whose router
ends with no violation. The machine was a 15-core AMD EPYC with 47 GB, on
which one router pass took 40% of its time in r41 (24.3 against 61.5 minutes
for the first pass, at the same thread count). Every stage up to the global
routes came out as in r41 and r43, within the scan reorder's ties.

The views' read-back stopped ``make`` after the views were written, so the
sign-off command, the own checks and the idle power were run by hand on this
build folder at the same commit (``signoff run signoff/pimc.toml -j 8
--record``, ``make own-checks`` and ``make idle-power``), beside run r47
for part of their time.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, scan, power grid
     - 4.5 min
     - 112,449 cells
   * - global placement and stitching / placement repair
     - 19.1 / 3.4 min
     - setup -5.7 ps at SS (8 endpoints)
   * - clock tree / port registers and repair
     - 3.4 / 10.0 min
     - setup -25.6 ps, hold +1.5 ps, 9,020 hold buffers
   * - global route with slew repair
     - 7.4 min
     - no overflow (28.77%), 1,211,198 um; -78.3 ps setup (TNS -21.5 ns)
       and -1.1 ps hold after 210 slew buffers
   * - detailed route
     - 99.8 min (pin access 1.3 min), 20 h 36 min of processor time, peak 46.8 GB
     - 0 violations
   * - ECO (extraction, swaps)
     - 1.2 + 2.4 min
     - routed setup -64.4 ps and hold -13.0 ps; 3,795 swaps give setup
       0.0 ps and hold -7.5 ps on one endpoint
   * - fill, GDS / views
     - 5.3 / 9.5 min
     - the read-back failed (below)
   * - sign-off command, by hand
     - 38.7 min at 8 threads
     - 21 checks pass; see below
   * - own checks / idle power, by hand
     - 34 / 8 min, beside r47
     - every own check passes except utilization

From an empty folder to the written views took 2 h 46 min, and with the
sign-off command beside the own checks a whole ``make signoff`` comes to
about 3.5 hours on this machine, within the six hours that the closure asks
for. On the machine of r41 the router alone would take about four hours.

The router's passes::

   [INFO DRT-0199]   Number of violations = 27724.   (pass 0, 24.3 min)
   [INFO DRT-0199]   Number of violations = 3272.    (pass 1, 34.3 min)
   [INFO DRT-0199]   Number of violations = 1986.    (pass 2, 22.1 min)
   [INFO DRT-0199]   Number of violations = 60.      (pass 3)
   [INFO DRT-0199]   Number of violations = 3.       (passes 4 and 5)
   [INFO DRT-0199]   Number of violations = 0.       (pass 6)
   [INFO DRT-0267] cpu time = 20:35:48, elapsed time = 01:36:50, memory = 40726.40 (MB), peak = 46798.06 (MB)

The router's peak of 46.8 GB in its second pass leaves about 0.5 GB of the
machine's memory free, so nothing else can run beside it.

Sign-off
--------

``SIGNOFF FAIL pimc``: 21 checks pass, among them equiv, gatesim, grid, ir,
power, macros, mutants, rtl and sdc. The drc, lvs, routing and clocks checks
fail only because their pending rows, written for r23, no longer match a
failure::

   FAIL  lvs          7 of 8 items passed, 620 s
           fail pending/*: nothing fails under the pending row pimc:lvs: remove the row
   FAIL  drc          3 of 4 items passed, 1230 s
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
           note: 51450 markers lie in 16 rules that stock blocks break too, and are not judged
   FAIL  routing      5 of 6 items passed, 2324 s
   FAIL  clocks       16 of 17 items passed, 1644 s

Three items stay open::

   fail hold/func/FF: -0.007354 ns (at least 0), rst_n to u_seq.rx_ok[1]$_SDFF_PN0_/D; 1 of 37212 endpoints miss
   fail slew/func/SS: 23 pins over; worst _175591_/B2 0.3487 ns (at most 0.32)
   rebuilt: views/ held r23's views

Own checks: scan shift through all 8 chains (17,711 flops, 8,920 cycles),
SLVT share 6.93% of 132,421 cells, pin edges, four-state reset and clock
skew pass. The skew on the routed, extracted design is 77.6 ps at SS,
61.0 ps typical and 52.6 ps at FF, with 532.4 ps of insertion at SS (``hclk``
9.8 ps, 176.5 ps). Utilization fails as before: 51.25% at the first
floorplan against 52 +/- 0.5%, because the outline stayed frozen while the
RTL change removed 5,564 cells. ``make idle-power`` gives 12.8% (6.040 of
47.292 mW) at the typical corner, against 22.2% on r23.

Causes and fixes
----------------

1. The views' read-back failed on 20 drivers without parasitics, all leaf
   buffers of ``clk_aon_regs``. The port-register step moves every late
   port register of a leaf to an earlier net, and where a leaf held only
   port registers its buffer was left on a net with no sink, which got no
   wire. The step now removes such buffers and any buffer above them left
   the same way (21 on r46's tree).
2. The hold miss is a path from ``rst_n`` through a long-wire buffer to
   ``u_seq.rx_ok[1]``. It had 24 ps of slack at the repair and lost 37 ps
   once routed, because the register's routed clock came 61 ps after the
   mean arrival that the port's input delay counts from. A path from a port
   has no launching clock to share the tree's delay, so the registers
   behind the input ports (817 clock pins) now get a hold uncertainty of
   50 ps in the repair, where the SDC has 10.
3. The slew misses sit mostly on one 36-pin net, whose routed slew came 36%
   over the 256 ps that the global-route repair aimed at with its 20%
   margin. The margin is now 30%.

The three fixes are in commit ``360e642``, which run r47 takes from an
empty build folder. Not run on r46: a second sign-off draw of DRC windows
(``--seed``); the DRC deck covered 107 of 532 windows.

Run r47
-------

Run r47 is ``make signoff`` at commit ``360e642`` from an empty build
folder, started at 19:01. With 50 ps of hold uncertainty on the 817 clock
pins behind the input ports, the repair after the tree added 12,488 hold
buffers (9,020 in r46) and left setup at -40.9 ps (TNS -3.12 ns) against
-25.6 ps. The global routes have no overflow (29.22%, 1,230,205 um), with
357 slew buffers, setup at -78.1 ps (TNS -24.9 ns) and hold at -6.6 ps
(TNS -0.05 ns) at FF.

The router's first pass left 29,092 violations (27,724 in r46) in
21.7 minutes. At 80% of the second pass, 28 minutes in, the kernel killed
it for want of memory::

   elapsed time = 00:27:58, memory = 46887.12 (MB).
   Command terminated by signal 9
   Out of memory: Killed process 17344 (openroad.bin) total-vm:50435820kB, anon-rss:48964120kB

r46's router had peaked at 46.8 GB of the machine's 47 GB in the same pass,
and r47's 3,468 more hold buffers are the likely cause of the rest; the
router's memory has not been broken down by cause. The route stage was
started again at 20:46 on the same global routes, with a 16 GB swap file
added to the machine by hand (not a part of the project, and not there on
a fresh machine). So until the router's memory falls, or the added hold
buffers do, a ``make signoff`` of commit ``360e642`` needs more than 47 GB.

The second route stage ended with zero violations after seven passes in
91.1 minutes (29,092, 3,424, 1,904, 29, 12, 5, 0), with a peak of 47.7 GB
that the swap file took. The ECO then gave:

.. list-table::
   :header-rows: 1

   * - figure
     - r46
     - r47
   * - routed setup at SS / hold at FF
     - -64.4 / -13.0 ps
     - -76.6 / -8.3 ps
   * - ECO swaps
     - 3,795
     - 4,407
   * - setup at SS after the ECO
     - 0.0 ps
     - 0.0 ps
   * - hold at FF after the ECO
     - -7.5 ps, 1 endpoint (from ``rst_n``)
     - -1.4 ps, 5 endpoints (TNS -5.2 ps)
   * - pins over 320 ps of slew at SS, final database
     - 23 in sign-off (worst 348.7 ps)
     - 2 (worst 323.7 ps, ``_172083_/A2``)

The hold miss from ``rst_n`` is gone. The five endpoints left are
registers of the scanner lane's ``line_in`` fed from the gather's
``scan_opnd``, which the ECO's swaps could not mend, and the slew misses
fell from 23 pins to 2. The r47 slew figure is the flow's own
``report_check_types -max_slew`` at SS on the final database and its
extracted parasitics, not the sign-off command's. r47's views were written
and every one was read back in a fresh session (the tree-stage fix ended
the failure of r46), and they are committed in ``views/``. The sign-off
command (run by ``make signoff``) had reached these results when the session
ended, before its last checks and the own checks: lock, size, structure,
bench, design, placement, coverage, crossings, grid, lvs, equiv, gatesim,
macros, power, drc, mutants, parasitics and corners pass; slack is open
on hold at FF (-1.416 ps, 5 of 37,212 endpoints, ``scan_opnd[97]`` to
``line_in[29]``, both modes) and electrical on slew at SS (2 pins,
323.7 ps); typical and FF slew pass.
