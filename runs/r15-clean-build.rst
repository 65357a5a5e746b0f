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
   * - global route
     - 19.1 min
     - no overflow (24.1% of the M2 to M7 resources), 1,106,732 um; setup
       -94.2 ps (TNS -18.0 ns), hold -34.0 ps (TNS -2.6 ns); no setup repair
   * - detailed route, one pass
     - 108.5 min, peak 41.8 GB at eight threads
     - 33,727 violations in the router's report (r13: 41,134)
   * - fill, extraction, GDS
     - 11.2 min
     - 700,610 fillers; setup -89.7 ps (TNS -7.2 ns) at SS, hold -28.8 ps
       (TNS -2.1 ns) at FF, 57% utilization

The router's report lists 5,400 shorts, 4,638 metal spacing, 2,467
end-of-line spacing, 976 cut spacing and 246 cut shorts, and stops counting
end-of-line keep-out faults and rechecks at 10,000 each.

The routing stage ended with an error after it had written
``5_route.odb``: its script was edited while the stage ran (the antenna
wording of commit ``9229465``), and the tool read the changed tail::

   wrote /work/main/build/flow/results/asap7/pimc/base/5_route.odb
   routing done in 108.5 min
   Error: route.tcl, 69 can't read "antenna_text": no such variable

make stopped there. The rest ran as ``make -o .../5_route.odb signoff`` with
the same settings, so that the written database was taken as it was.


Sign-off
--------

``signoff run signoff/pimc.toml -j 12`` on r15's GDS, in both modes at the
slow, typical and fast corners:

.. list-table::
   :header-rows: 1

   * - check
     - r15
     - r13
   * - lock, size, structure, bench, design, placement, coverage, grid,
       gatesim, crossings, equiv, mutants, macros, parasitics, corners,
       power, exceptions, constrained, sdc
     - pass
     - pass where run
   * - ir
     - pass (VDD 1.13% worst drop)
     - not reported
   * - electrical
     - 440 pins over the slew limit (worst 511 ps at ``clone27573/A``)
     - 17,930 pins (``scan_en``), 53 ports without a buffer
   * - slack
     - setup -89.7 ps (393 endpoints); hold -28.8 ps at FF, in both modes
     - setup -75.6 ps; hold -55.9 ps (func), -344.5 ps (shift)
   * - clocks
     - one port register 68.9 ps from the mean (50 ps allowed); clock slew
       75.3 ps on 4 pins (typical)
     - not reported
   * - rtl
     - 1,484 of 16,192 registers not shown equal (7 differ, the rest
       unpaired or undecided)
     - not reported
   * - lvs
     - 2,479 shorts
     - 2,244 shorts
   * - drc
     - 15 rule classes beyond a stock block's
     - 12 rule classes

The shift-mode hold misses of r13 (``u_ahb.image`` to ``u_cfg.cfg_next``)
are gone: the worst shift-mode hold path is now a scan hop, the same as in
the functional mode. The slew of ``scan_en`` is within its limit.

Synthesis names about 1,550 flops by number (``_211174_`` and others), and
the ``rtl`` check cannot pair them with the RTL's registers. Seven registers
of ``u_update.u_tap`` differ in its random runs, beside 44 unpaired
``product_sum`` and 43 unpaired ``product_carry`` registers of the same
unit. Whether they differ only because their unpaired neighbours start from
other states has not been settled; ``equiv`` (synthesized against final
netlist) and ``gatesim`` (the bench on both netlists) pass.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass: 8 chains, 17,729 flops, every ``scan_out`` bit and stage state
       as expected
   * - four-state reset
     - pass
   * - SLVT share
     - 2.05% of 138,026 cells
   * - pin edges
     - 0 of 483 ports off their edge
   * - utilization
     - 52.00% at the first floorplan, 56.35% final
   * - clock skew
     - fail: ``clk`` 140.6 ps (SS), 117.2 ps (typical), 114.4 ps (FF);
       insertion 558.4 ps at SS
   * - idle power
     - fail: 22.6% (11.3 of 50.1 mW)

What was not run
----------------

The sign-off run ended with ``SIGNOFF FAIL`` after 5,276 s: its
``routing`` check fails 33 of 36 rule items (V3 cut spacing 496, V4 cut
spacing 418, V2 cut shorts 107 and others), and ``record`` fails because
the run was started without ``--record`` and ``runs/signoff.csv`` has no
row. The own checks and the idle power record of ``make signoff`` had not
ended when these figures were committed. They were run by hand on the same final database while the
sign-off run went on: ``make own-checks`` with its folder moved
(``OWN=...``) and ``scripts/idle_power.py`` with its own output folder. The
Tcl checks (SLVT share, pin edges, utilization, clock skew) take their
report folder from ``OWN_REPORTS``, not ``OWN``, and wrote to ``build/own``,
so that run's closing summary read "no report" for those four; their
verdicts above are the lines that each script printed. Scan shift and the
reset check reported as usual.

The idle power bench first stopped with ``no model for
ICGx8DC_ASAP7_75t_L``: the root clock gates have been ``ICGx8DC`` since
trial r14, and the bench's cell models had only ``ICGx2``. Commit
``fded8d8`` adds the model.

``make check-floorplan-selftest``, run in r15's build folder after the
stamp change of commit ``f7102c1`` and the helper of ``914b022``, restarted
the floorplan, scan and power-grid stages there and was stopped in global
placement. Those three databases were rewritten by scripts whose only
change is a procedure that they do not call; r15's placed, routed and final
databases were not touched.
