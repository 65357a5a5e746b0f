r41: the changed RTL into detailed routing at 14 threads
=======================================================

Run r41 is ``make signoff`` in the cached build folder at commit ``13d980c``,
with the Makefile's pinned 14 threads for placement and routing. Synthesis
and the floorplan, scan and power-grid stages came from the cache, since
their inputs had not changed since r36 and r37 (5 min and 4.6 min there).
Every later stage ran. It was stopped 40% into the router's second pass, to
free the machine for the tree of trial r43 and the global routes that the
next run starts from, because the router could not have ended before this
session's landing.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - global placement and stitching
     - 31.9 min
     - as r37, which took 35.0 min at eight threads
   * - placement repair and legalization
     - 6.2 min
     - setup -5.7 ps at SS (8 endpoints), as r37
   * - clock tree
     - 5.8 min
     - as r38
   * - port registers, scan reorder, repair
     - 19.3 min
     - setup -22.3 ps, hold +1.0 ps, 8,854 hold buffers, as r38
   * - global route with slew repair
     - 14.0 min
     - no overflow (28.90%), 1,216,257 um; setup -73.6 ps (TNS -22.9 ns)
       and hold -6.8 ps (TNS -0.03 ns) after 218 slew buffers
   * - router's pin access
     - 3.2 min
     -
   * - router's first pass
     - 61.5 min, 13 h 17 min of processor time, peak 42.7 GB
     - 28,098 violations
   * - router's second pass
     - stopped at 40% after 35.6 min, 45.0 GB
     - 20,475 violations counted at that point

Global placement, placement and the tree came out exactly as in r37 and r38
at eight threads, so the thread count does not change those results. The
first pass used 12.9 processors on average, and its violations are much as
in r32, mostly M2 end-of-line keep-out and shorts::

   [INFO DRT-0199]   Number of violations = 28098.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    447      0    580      0     58      0     24      0
   EOL                  0   1102      0    199      0    243      0     36      0      8      0      3
   Metal Spacing      175    681      0   1681      0    912      0    399      0     31      0      4
   Recheck             32   4651      0   2811      0    880      0    235      0     31      0      2
   Short                0   1964     75    462     14    661     71    381     10    139      1      3
   eolKeepOut           0   7146      0    713      0   1029      0    153      0     42      0      9
   [INFO DRT-0267] cpu time = 13:16:40, elapsed time = 01:01:33, memory = 39216.12 (MB), peak = 42681.05 (MB)

The tenths of the first pass took 1.7 to 11.7 minutes, the last two the
longest. The second pass reached its first fifth in 17.8 minutes, against
4.4 for the first pass, which matches r32, whose second pass took 118
minutes at eight threads against 108 for its first. The router's second and
third passes rework every routing window, however few violations are left,
so each costs about as much as the first. At 14 threads the router
therefore needs about 3.5 hours for its three full passes and the short
passes after them, and a ``make signoff`` from an empty build folder about
6.5 to 7 hours: 1.5 hours to the global routes, the router, then about 45
minutes for the ECO, fill, GDS and views and 45 to 60 minutes of sign-off.
That is over the six hours that the closure asks for, and the router is
the part that does not shrink with the other fixes.

Nothing after the router ran, so r41 has no routed figures. Its global-route
database is kept in the cache with its logs. The record of the next routed
run replaces the figures that ``signoff/pending`` still takes from r23.
