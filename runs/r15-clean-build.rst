r15: the whole flow from an empty build folder
==============================================

Run r15 is ``make signoff NUM_CORES=12 ROUTE_CORES=8 ROUTE_PASSES=1`` in an
empty build folder, from synthesis to the GDS, the hand-off views, a whole
``signoff run`` and the own checks. Synthesis ran first on its own
(``make synth``, 4 minutes); the stages after it are those of commit
``e3b87e1``. Global routing ran without its setup repair, which is now
asked for with ``GRT_SETUP_REPAIR=1``.

Changes from r13
----------------

Sign-off on r13's GDS found three faults of the flow, and r15 carries a fix
for each:

- ``scan_en`` reached 17,729 scan flops with no buffer (895 ns of slew at
  ``SE``), because the functional SDC holds it by case analysis and repair
  leaves such a net alone. The flow now reads the SDC with ``scan_en`` free.
- 53 ports met logic with no buffer of their own. Placement now runs
  ``buffer_ports`` (296 input and 182 output buffers).
- In the ``shift`` mode one tester clock drives both trees, and the image
  paths from ``hclk`` to ``clk`` missed hold by up to 344 ps. The flow now
  keeps hold on the paths from ``hclk`` to ``clk``, so that the repair after
  the tree sees them (-296.5 ps at FF before it).

``scan_en`` first arrived 500 ps after the mean clock. Its tree of five
buffer levels then missed setup by 33.7 ps in placement, at the head of
1,283 failing endpoints, and drew the repair from real paths::

   500.00  500.00 ^ input external delay
    84.01  612.06 ^ place26310/Y (BUFx2_ASAP7_75t_L)
   107.09  875.55 ^ place26270/Y (BUFx10_ASAP7_75t_L)

The repair after the tree and global routing give it the whole period for
setup (commit ``e3b87e1``); global placement and placement of r15 ran with
the 500 ps.

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 4.1 min
     - 17,729 flops
   * - floorplan, scan flops, power grid
     - 4.1 min
     -
   * - global placement and stitching
     - 41.6 min
     - eight chains of 2,216 or 2,217 flops, two or three lockup latches each
   * - placement
     - 7.7 min
     - setup -33.7 ps (``scan_en``), 53% utilization
   * - tree
     - 5.7 min
     - latest register group 525.9 ps (r13: 636.5 ps)
   * - port registers and repair
     - 24.9 min
     - setup -20.7 ps (TNS -0.69 ns), hold -0.7 ps after 12,238 hold
       buffers; ``clk`` insertion 424.9 to 544.6 ps, skew 119.7 ps (SS) and
       114.9 ps (FF); 57% utilization
