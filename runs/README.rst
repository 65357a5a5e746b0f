Kamet-PIMC runs
===============

Each row is one run of the flow or of the sign-off command. A record in this
folder gives the cause and fix of every run that decided something. WNS and
TNS are setup figures on ``clk`` at the slow corner (SS, 0.63 V, 100 C) with
5% derates, 30 ps uncertainty and ideal clocks, since no run has built a clock
tree yet. Hold is not reported before the tree.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - cells (synthesis)
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2, std cells + SRAMs)
   * - r01
     - d4f64af
     - detailed placement
     - 154,876
     - -486.5
     - -670.4
     - not run
     - not run
     - not run
     - 29,374 after synthesis
   * - r02
     - 79c3170
     - see record
     - 111,119
     - see record
     - see record
     - not run
     - not run
     - not run
     - 24,003 after synthesis

Records: ``r01-first-synthesis.rst``, ``r02-trial-netlist.rst``.
