r52 to r54: where two runs of one commit part, and a run from empty without it
==============================================================================

Record r49 left one question for the release: runs r47 and r49 ran the same
flow from empty on the same inputs and routed differently, so a run from
empty could not be expected to rebuild the committed views. Runs r52, r53
and r53b find where the runs part and end it up to the global route; run r54
is ``make signoff`` from empty at the commit that holds both fixes. Every run
here uses the Makefile's pinned 14 threads on the 15-core AMD EPYC with
47 GB, with the 16 GB swap file of record r49 added by hand outside the
project.

r52: the same commit from empty, once more
------------------------------------------

Run r52 is ``make signoff`` in a fresh clone of commit ``410faf5`` (the flow
of r49 and r51) with an empty build folder. Its outputs were compared with
r49's by ``cmp``, stage by stage:

.. list-table::
   :header-rows: 1

   * - file
     - against r49
   * - ``1_2_yosys.v``, ``1_synth.odb``, ``2_3_pdn.odb``, ``3_1_global.odb``, ``3_place.odb``, ``4_1_tree.odb``
     - equal byte for byte
   * - ``4_cts.odb`` (port registers and repair)
     - differs: the tree repair's ``optimize_mirroring`` turned 50,345 cells,
       where r49's turned 50,346 and r47's 50,344 from the same tree database

Run r52 was stopped in its global route, once the cause below was found.

Cause. ``optimize_mirroring`` gathers its candidate nets in an
``unordered_map`` keyed by the net's database pointer (OpenROAD's
``OptMirror`` source, read here), so nets of equal length are taken in the
order of their addresses, which differ from run to run. The placement
stage's call of the same command gave byte-equal placements in r47, r49 and
r52, so it stays; the tree repair's call is dropped (commit ``240fb9c``).

r53 and r53b: the tree repair without mirroring, and the hold miss on the global routes
-----------------------------------------------------------------------------------------

Run r53 restarts r52's build folder at the tree repair (its tree database
and stitched chain file copied), at commit ``4d0c51e``. Run r53b is the same
restart of the same files in another folder, to compare the two.

- Tree repair (11.5 min): 12,488 hold buffers, setup -43.3 ps, hold
  +4.9 ps, ``clk`` skew 82.9 ps at SS on the estimate.
- Global route with slew repair (10.8 min, 418 buffers): setup -81.9 ps,
  hold -18.8 ps, 136 endpoints under 0 ps, 130 of them on the coefficient
  file's hold registers.
- r53b's ``4_cts.odb`` and ``5_1_grt.odb`` equal r53's byte for byte.

Cause of the hold miss, read on r53b's global-route database: the failing
paths run from the coefficient registers to ``hold_coef``, whose capture
clock passes the park gate ``u_datapath.u_coef.g_branch[3].u_park_gate``
(``ICGx2``), two pad buffers, a ``BUFx16f`` that drives 66.9 fF into 16
loads, and a ``BUFx12f`` of 38 ps. On the global routes the capture clock
arrives at 371.2 ps against a launch at 283.8 ps at FF, where the tree's
estimate gave at most 321.8 ps: the park gates' subtrees arrive about 77 ps
after the mean once their wires are routed. That is more than the ECO's
flavour swaps can mend (r49 left -9.3 ps routed with 4,365 swaps).

Fix (commits ``cd850eb`` and ``4d0c51e``). The global-route stage repairs
hold after its slew repair with the tree stage's 5 ps margin, the hold
buffers allowed for that step alone, and stops with an error if the failing
endpoints reach the search cap of 2,000 (not reached in any run here). The
first try (``cd850eb``) failed with ``EST-0104``: the supplies of the new
cells were tied after the estimate, which left parasitics that the repair
refused. Commit ``4d0c51e`` ties them before the estimate. Then, in r53:
291 endpoints under 5 ps, 348 hold buffers in 2.1 min, hold +5.0 ps and
setup -81.9 ps.

r53's detailed route started from there. Its first pass left 28,384
violations in 18.3 min, with 43.3 GB resident. The machine was shut down
during the later passes, and r53's and r53b's build folders and logs were
lost with it; the figures above are those read from the logs while the
runs went on.

r54: ``make signoff`` from empty at ``4d0c51e``
-----------------------------------------------

Run r54 is ``make signoff`` in a fresh clone of commit ``4d0c51e`` with an
empty build folder, started at 07:19.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, scan, power grid
     - 4.4 min
     - 112,449 cells
   * - global placement and stitching / placement repair
     - 17.0 / 2.8 min
     - the placement picture drawn from r54's placed DEF equals the
       committed one (r49's) byte for byte
   * - clock tree / port registers and repair
     - 3.2 / 9.8 min
     - 12,488 hold buffers, setup -43.3 ps, hold +4.9 ps, skew 82.9 ps at
       SS on the estimate: the figures of r53
   * - global route, slew repair, hold repair
     - 9.8 min (peak 5.0 GB)
     - no overflow (29.67% of the resources); after 418 slew buffers setup
       -81.9 ps, hold -18.8 ps; after 348 hold buffers hold +5.0 ps, setup
       -81.9 ps, the figures of r53
   * - detailed route
     - 90.6 min, peak 48.3 GB resident
     - 0 violations after seven passes (28,384, 3,212, 1,987, 41, 1, 1, 0);
       the first pass left r53's count
   * - ECO (extraction, swaps)
     - 0.9 + 11.5 min
     - routed setup -74.5 ps, hold -1.7 ps (r49: -9.3 ps); after 4,908
       swaps setup +2.2 ps, hold +1.6 ps, no slew miss
   * - fill, GDS / views and read-back
     - 5.6 / 11.2 min
     - every view loads; 2 h 47 min from the start to the read views
   * - sign-off command (12 threads) beside own checks and idle power
     - 38 min
     - below

The ECO's swaps, from its log::

      round 0: 506 endpoints under 2 ps, 4504 cells swapped, setup WNS -16.9 ps
      round 1: 20 endpoints under 2 ps, 296 cells swapped, setup WNS -1.8 ps
      round 2: 3 endpoints under 2 ps, 64 cells swapped, setup WNS 2.2 ps
    slew swaps: 0 pins over the limit, 0 drivers swapped, 0 pins over after
      hold round 0: 8 failing endpoints, 8 cells swapped, hold WNS -0.0 ps
    register swaps: 35 of 37 hold endpoints under 2 ps, hold WNS 1.6 ps

The sign-off command (``signoff run signoff/pimc.toml -j 12 --record``)::

    FAIL  rebuilt      1 of 4 items passed, 0 s
            fail views/pimc_slow.lib: 1565 entries differ from build/.../pimc_slow.lib: ...
    PASS  slack        36 of 36 items passed, 1061 s
    PASS  electrical   13 of 13 items passed, 1053 s
    PASS  drc          3 of 3 items passed, 989 s
    PASS  lvs          7 of 7 items passed, 514 s
    PASS  ir           2 of 2 items passed, 1728 s
    PASS  routing      5 of 5 items passed, 2218 s
    figures: ... cell_area_um2=18680 wire_length_um=1.0139e+06 power_mw=97.616 period_ns=1 setup_slack_ns=0.002255 hold_slack_ns=0.001572 ...
    SIGNOFF FAIL pimc (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The committed timing models were r51's, so ``rebuilt`` failed as
expected. r54's models were committed (``a046042``) and the clone brought
to that commit, whose flow equals ``4d0c51e``; then
``signoff run signoff/pimc.toml --only rebuilt`` on the same build folder
gave ``PASS  rebuilt  4 of 4 items passed``. The IR drop is 1.56% on VDD
(10.9 mV) and 1.44% on VSS.

Own checks: scan shift (8 chains, 8,920 cycles), SLVT share (7.62% of
136,424 cells), pin edges and the reset simulation pass; utilization
fails as before (51.25%, in ``signoff/pending``), and so does skew:

.. list-table::
   :header-rows: 1

   * - ``clk`` at the rising edge
     - SS
     - typical
     - FF
   * - skew (limit 80 ps)
     - 88.9 ps
     - 77.2 ps
     - 71.1 ps
   * - insertion (limit 600 ps)
     - 548.5 ps
     - 426.1 ps
     - 358.0 ps

Idle power is 12.7% of full load (6.021 of 47.319 mW at the typical
corner), as in r51.

The skew miss, read from every sink's arrival at SS on r54's extracted
final database: 17,233 sinks arrive between 459.6 and 548.5 ps. The
earliest 500 sit below the MAC lanes', kernel generator's and receive
path's gates, 253 of them with no pad buffer. Of the latest 300, on the
coefficient file's and selector's park gates and the update lane's bank
gates, 257 sit behind one or two of the balance step's pad buffers. The
latest path, to ``u_datapath.u_coef.hold_coef[9]``, read on r54's tree
repair database with the placement estimate and on its final database:

.. list-table::
   :header-rows: 1

   * - stage at SS
     - estimate
     - routed
   * - ``delaybuf_74_clk`` output
     - 302.1 ps
     - 294.4 ps
   * - ``clkbuf_leaf_34_clk_aon`` (``BUFx8``, 182 um net before it)
     - +47.0 ps (8.4 fF)
     - +81.3 ps (13.6 fF)
   * - park gate ``g_branch[3]``, two pad buffers, ``park_clk`` root and leaf
     - +160.9 ps
     - +172.8 ps
   * - clock pin
     - 510.0 ps
     - 548.5 ps

The balance step pads register groups on the placement estimate, which put
this branch 38 ps early against its routed wires. It takes the estimate
for the spread of whole groups, so a padded branch whose wires route long
ends late. r49 and r51 (the same tree database, with the tree repair's
mirroring) gave 78.1 ps at SS. Trial t55 below tried to time the balance
on global routes instead.

r54c: the ECO, finish and views again
-------------------------------------

Run r54c copies r54's build folder up to the routed database into another
folder and runs ``make views`` there at the same commit, beside r54's
sign-off command (29.5 min). Compared with r54's by ``cmp``:
``5_2_eco.odb``, ``6_final.odb``, ``6_final.def``, ``6_final.v``,
``pimc.v``, ``pimc_physical.v``, ``pimc.lef`` and the three timing models
are equal byte for byte. ``6_final.spef`` and ``pimc_slow.spef`` differ
only in their ``*DATE`` line, and ``6_final.gds`` only in the 176 date
fields of its library and structure headers (a hash with those fields
zeroed is the same). So from a routed database on, the flow repeats.

r54b: the detailed route again
------------------------------

Run r54b copies r54's build folder up to the global-route database into
another folder and runs ``make route`` there at the same commit and 14
threads, once r54's ``make`` had ended (10:44 to 12:08, 84 min). Its
passes left r54's counts (28,384, 3,212, 1,987, 41, 1, 1, 0), and its
``5_route.odb`` and ``route.guide`` equal r54's byte for byte. With r53,
r53b and r54c, every stage of the flow has now been shown to repeat at the
pinned thread count, so a ``make signoff`` from empty at ``a046042`` is
expected to rebuild r54's database and views. That run has not been made.

t55: the balance timed on global routes (trial, failed)
-------------------------------------------------------

The trial changed the tree stage to route every net globally after the
trunk delay was lowered, to time the balance and the SRAM pads on those
routes, and to route the changed nets again incrementally after each
round. It started from r54's placement at 14 threads after r54b and
stopped after 3.4 min, in the first reroute after the balance's first
round (249 pad buffers, placed beside their pins and not yet legalized)::

      clk round 0: 350 groups, latest 562.7 ps, 249 buffers added below 517.7 ps
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Beside it, every sink's arrival at SS was read on r54's own global-route
database. The global routes give ``clk`` a spread of 72.5 ps (496.6 to
569.1 ps), where r54's extracted routes give 88.9 ps. The latest sink is
the same on both (``hold_coef[9]``), but the routed arrivals lie 11 to
50 ps (27.5 ps on average) before the global-route ones, by an amount
that differs from sink to sink: the MAC lane's earliest flop moves 39 ps,
``hold_coef[9]`` 21 ps. So a balance on global routes would also have met
80 ps where the routed tree misses it, and the trial was not taken into
the flow. The spread that decides the skew appears only on the detailed
routes, which leaves two ways to try: a clock estimate calibrated on
extracted routes of this design, or padding the early register groups in
the ECO on the routed database, which would take the ECO beyond flavour
swaps.
