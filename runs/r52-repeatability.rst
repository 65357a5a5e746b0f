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
