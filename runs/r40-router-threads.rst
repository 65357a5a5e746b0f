r40: detailed-router threads against memory (trial)
===================================================

Every router run so far used eight threads, because its peak of about
42 GB was taken to grow with the thread count, and the machine has 47 GB.
At eight threads one pass takes about 100 minutes, and the router needs at
least three passes (r32), which does not fit a six-hour ``make signoff``.

The trial runs the route stage of commit ``13d980c`` at 14 threads on r32's
global-route database, the same database as r32, with the machine to
itself, and stops it a fifth of the way into the first pass. The router
reports its elapsed time and memory at each tenth of a pass::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:01:41, memory = 15248.38 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:04:39, memory = 27029.61 (MB).

.. list-table::
   :header-rows: 1

   * - same database
     - r32, eight threads
     - r40, 14 threads
   * - pin access, elapsed and processor time
     - 3.8 min, 8 min 54 s
     - 2.7 min, 7 min 10 s
   * - first pass at 10%
     - 4.0 min, 14.1 GB
     - 1.7 min, 15.2 GB
   * - first pass at 20%
     - 11.0 min, 25.9 GB
     - 4.7 min, 27.0 GB

Memory follows the share of the core that has been routed, not the number of
threads: 14 threads hold about 1 GB more than eight at each point. The
router keeps up to 1,024 routing windows of a pass in memory at once,
whatever its thread count, which agrees with that. r32 ran beside other jobs,
so its elapsed times overstate the gain. Run r12, alone at eight threads on
a database of the frozen RTL, reached 10% in 4.3 minutes with 14.0 GB.

The Makefile now pins 14 threads for placement and routing (``NUM_CORES``,
which ``ROUTE_CORES`` follows), and one core is left to the system. The
full pass was not timed here. Run r41 times it.
