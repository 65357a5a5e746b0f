r49 to r51: a run from empty, and the ECO margins that its sign-off asked for
=============================================================================

Run r49 is ``make signoff`` in a fresh clone of commit ``31a6151``, with an
empty build folder and the Makefile's pinned 14 threads, on the 15-core AMD
EPYC with 47 GB of r46 to r48. The machine carried a 16 GB swap file, added
by hand in the session of r47 and not part of the project. Runs r50 and r51
restart from r49's routed database at the ECO, the stage that they change.

r49 from empty
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, scan, power grid
     - 3.5 min
     - 112,449 cells, as r46 and r47
   * - global placement and stitching / placement repair
     - 17.6 / 3.0 min
     - the placed DEF equals r47's byte for byte
   * - clock tree / port registers and repair
     - 3.6 / 10.6 min
     - 12,488 hold buffers, setup -40.9 ps, hold +1.5 ps, as r47; the
       mirroring step turned 50,346 cells where r47's turned 50,344, and
       the runs differ from there
   * - global route with slew repair
     - 7.9 min
     - no overflow (29.22%); setup -77.7 ps, hold -6.6 ps after 357 slew buffers
   * - detailed route
     - 88.5 min (pin access 1.1 min), peak 48.4 GB resident with the swap file
     - 0 violations after seven passes (28,764, 3,201, 1,899, 43, 4, 4, 0)
   * - ECO (extraction, swaps)
     - 1.0 + 4.6 min
     - routed setup -61.0 ps, hold -9.3 ps; after 4,365 swaps setup
       +0.1 ps, hold -0.2 ps on one endpoint, no slew miss
   * - fill, GDS / views and read-back
     - 5.9 / 11 min
     - every view loads; 2 h 37 min from the start to the read views
   * - sign-off command (12 threads) beside own checks and idle power
     - 43 min
     - below

The sign-off command (``signoff run signoff/pimc.toml -j 12 --record``)::

    FAIL  rebuilt      1 of 4 items passed
            fail views/pimc_slow.lib: 1182 entries differ from build/.../pimc_slow.lib: ...
    FAIL  slack        33 of 36 items passed
            fail setup/func/SS: -0.000319 ns (at least 0), tx_i[38] to u_datapath.u_kgen.g_hold[3].value[2]$_DFF_P_/D; 2 of 37216 endpoints miss
            fail hold/func/FF: -0.000207 ns (at least 0), u_select.nibble2[62]$_DFF_P_/QN to u_select.pair2[26]$_DFF_P_/D; 1 of 37212 endpoints miss
            fail hold/shift/FF: -0.000207 ns (at least 0), (the same path)

and lock, size, structure, design, bench, placement, coverage, crossings,
lvs, gatesim, equiv, grid, mutants, drc, parasitics, electrical, power,
corners, rtl, macros, exceptions, constrained, clocks, sdc, ir, routing and
goals passed: ``SIGNOFF FAIL pimc (not signed off): 27 passed; failed:
slack, rebuilt`` after 43 minutes. The run's ``make`` was stopped while
the command ran (a stop aimed at run r50 matched it too), and the command
itself ran on to its end. Own checks: scan shift,
SLVT share (7.13%), pin edges, skew (78.1 ps at SS, insertion 532.7 ps) and
the reset simulation pass; utilization fails as in r46 (51.25% at the
first floorplan, the frozen outline). Idle power: 12.7% of full load
(6.005 of 47.265 mW at the typical corner).

Three causes, each read from the reports:

- ``rebuilt``: r49's route differs from r47's, so its timing models differ
  from the committed ones (r47's) in over a thousand entries each; the
  abstract is the same. The committed views are now r49's.
- Hold at FF on ``u_select.pair2[26]``: the ECO had swapped that flip-flop
  to RVT (hold -0.2 to +3.8 ps) and undone it, because its incremental
  timing read setup at SS 802 ps short just after the swap. The same swap,
  read with every delay recomputed, reads setup met.
- Setup at SS on two paths from ``tx_i`` into the kernel generator's
  holding registers: the flow's own extraction read them met (+0.1 ps)
  after the swaps, sign-off's 0.3 ps short. The ECO swapped only failing
  paths, so it left no margin for that difference.

r50 (stopped) and r51
---------------------

Commit ``5c9dc8c`` recomputes every delay before judging a flip-flop swap.
On r49's routed database the ECO then kept the swap of ``pair2[26]`` and
ended at setup +0.1 ps, hold +0.2 ps and no slew miss (19.6 min, 17.2 of
them in the 61 judgements). Run r50 went on from there to fill and GDS and
was stopped in its views once r49's sign-off showed the setup difference.

Commit ``8cced09`` swaps on every setup path under 2 ps rather than only
the failing ones. Run r51 takes r49's routed database through the ECO of
that commit, then fill, GDS and views (``make views``), and then
``make signoff`` on the same build folder.

r51's ECO (``make views`` at ``8cced09``, on the copied build folder)::

      round 0: 512 endpoints under 2 ps, 4396 cells swapped, setup WNS -18.2 ps
      round 1: 14 endpoints under 2 ps, 271 cells swapped, setup WNS -1.7 ps
      round 2: 1 endpoints under 2 ps, 24 cells swapped, setup WNS 2.3 ps
    slew swaps: 4 pins over the limit, 1 drivers swapped, 0 pins over after
      hold round 0: 75 failing endpoints, 79 cells swapped, hold WNS -2.1 ps
      hold round 1: 8 failing endpoints, 2 cells swapped, hold WNS -2.1 ps
      hold round 2: 6 failing endpoints, 0 cells swapped, hold WNS -2.1 ps
    register swaps: 54 of 61 hold endpoints under 2 ps, hold WNS 0.2 ps
    flavour swaps: 4827 cells

The stage took 19.3 min, fill and GDS 6.9 min (setup +2.3 ps at SS, hold
+0.2 ps at FF on the final extraction), the views 10.3 min. The abstract
equals r49's; the timing models differ from r49's in 83 to 85 of 11,904
figures each, so r51's views were committed (``7c327f2``) and the clone
was brought to that commit, whose flow equals ``8cced09``, before
``make signoff`` was started on the same build folder. That command
found every stage up to date and started the sign-off command with the
own checks and the idle power beside it.

The sign-off command (``signoff run signoff/pimc.toml -j 12 --record``,
39 min)::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        36 of 36 items passed, 1041 s
    PASS  electrical   13 of 13 items passed, 1034 s
    PASS  drc          3 of 3 items passed, 959 s
    PASS  lvs          7 of 7 items passed, 968 s
    PASS  routing      5 of 5 items passed, 2342 s
    figures: ... cell_area_um2=18649 wire_length_um=1.0121e+06 power_mw=97.573 period_ns=1 setup_slack_ns=0.00229 hold_slack_ns=0.000248 ...
    SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Own checks: scan shift, SLVT share (7.47%), pin edges, skew (78.1 ps at SS,
insertion 532.7 ps) and the reset simulation pass; utilization fails
(51.25%, the frozen outline, in ``signoff/pending``), so ``make signoff``
ends with exit 1. Idle power 12.7% of full load. IR drop 1.56% on VDD and
1.44% on VSS.

r51 is not a run from an empty folder: it reuses r49's stages up to the
route, which the final ECO does not change. A release run of a commit
whose flow equals ``8cced09`` from an empty folder can route differently
(r47 against r49), and its views would then fail ``rebuilt`` against r51's.
