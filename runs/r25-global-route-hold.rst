r25: hold and slew repair on the global routes (trial)
======================================================

Run r18 met hold after the tree (-1.4 ps at FF) and lost it on the wires:
-17.7 ps at global route and -23.6 ps routed. Its routed nets also came out
over the 320 ps slew limit at SS (55 pins, worst 435 ps), where the
placement estimate had none. The trial added ``repair_design`` with a 20%
slew and capacitance margin and ``repair_timing -hold`` with a 10 ps margin
to the global-route stage, and layer adjustments of 0.5 on M2, 0.4 on M3,
0.25 on M4 and 0.2 above (against 0.25 on every layer), on trial r22's
tree at four threads.

On the global routes, before any repair:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - overflow
     - 0 (25.42% of resources; M2 42.18%, M3 39.83%, M4 31.33%, M5 22.22%, M6 16.03%, M7 4.73%)
   * - wire length
     - 1,092,410 um
   * - setup at SS
     - -97.8 ps, TNS -30.3 ns
   * - hold at FF
     - -17.2 ps, TNS -0.44 ns
   * - hold at SS
     - -15.8 ps
   * - slew
     - 21 pins over the limit (32 within the 20% margin)

``repair_design`` mended the 32 slew misses with 54 buffers and 9 resized
cells in seconds. ``repair_timing -hold`` then found 3,669 endpoints under
the 10 ps margin and had printed no progress line after 15 minutes, since
each buffer it adds sends its nets back to the global router. The trial
was stopped there.

Hold therefore stays with the repair after the tree, and the slew repair
alone goes into the global-route stage (trial r27). The layer adjustments
were not taken through detailed routing, so their effect on the router's
time is not known.
