r27: slew repair on the global routes (trial)
=============================================

Sign-off of r18 found 55 pins over the 320 ps slew limit at SS and 31 at
FF, on nets that the placement estimate had within it. Trial r25 showed
that ``repair_design`` on the global routes mends such nets in seconds,
while hold repair there does not finish. The trial runs the global-route
stage with ``repair_design`` at a 20% slew and capacitance margin, then
``detailed_placement`` and an incremental global route of the changed nets,
on r23's tree at four threads.

.. list-table::
   :header-rows: 1

   * - on the global routes
     - before the repair (as r23)
     - after the repair
   * - slew misses (pins, either corner)
     - 94
     - 0
   * - setup at SS
     - -96.1 ps, TNS -14.0 ns
     - -81.6 ps, TNS -16.1 ns
   * - hold at FF
     - -33.8 ps, TNS -0.89 ns
     - -27.9 ps, TNS -0.87 ns
   * - hold at SS
     - -11.0 ps
     - -14.4 ps

The repair found 69 nets over the margin and mended them with 111 buffers
and 10 resized cells (111.8 um of displacement in legalization). The stage
took 21.3 minutes longer, nearly all of it in the incremental global route.
No run has yet taken the repaired routes through detailed routing.
