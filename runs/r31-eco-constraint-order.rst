r31: constraints after parasitics in the ECO stage (trial)
==========================================================

The ECO stage's own timing disagreed with the finish stage's on the same
wires: -54.5 ps against +0.3 ps after r18e's swaps, and -44.9 ps against
-31.2 ps in r23. The ECO stage read the constraints before the extracted
parasitics, the finish stage after them. The port budgets count from the
registers' mean arrival, which ``at_mean_arrival`` takes when the
constraints are read, so the ECO stage timed the ports against the
placement estimate of the tree.

The trial runs the ECO stage with the constraints read after the
parasitics, on r23's routed database and its extraction, at four threads.

.. list-table::
   :header-rows: 1

   * - ECO stage on r23's routed design
     - constraints first (r23)
     - parasitics first (r31)
   * - setup at SS before the swaps
     - -120.2 ps, TNS -5.65 ns
     - -120.2 ps, TNS -5.26 ns
   * - failing endpoints in the first round
     - 396
     - 366
   * - cells swapped to SLVT
     - 3,599
     - 3,504
   * - setup at SS after the swaps
     - -44.9 ps
     - -31.1 ps
   * - the finish stage on r23's ECO database
     - -31.2 ps
     -

With the parasitics read first, the ECO stage's figure after its swaps
(-31.1 ps) is within 0.1 ps of the finish stage's (-31.2 ps), and it swaps
95 fewer cells. The change was taken.
