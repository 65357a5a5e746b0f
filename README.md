# Kamet-PIMC

Kamet-PIMC cancels the passive intermodulation that the four transmit branches
of a 4T4R FDD radio unit leak into its four receive branches. It forms eight
third-order cross-antenna kernels `x_a * x_b * conj(x_c)` from the transmit
samples, keeps 64 lags of them in four replicated history SRAMs, and subtracts
from every received sample an adaptive filter (proportionate NLMS) over the
two kernel blocks per branch that a background scanner finds strongest. It is
one flat ASAP7 hard macro clocked at 1.0 GHz, with nine SRAMs.

**Status: the sign-off command passes on the RTL before `b2149c7`; the
current RTL's layout and utilization stay open.** Run r57
is `make signoff` from an empty build folder at commit `2a9a589` with the
Makefile's pinned 14 threads. Its sign-off command ends with SIGNOFF PASS:
29 checks pass, among them slack (setup +2.34 ps at SS, hold +0.958 ps at
FF), drc, lvs, routing, electrical, clocks, ir, crossings, equiv, gatesim,
mutants, rtl and rebuilt, and frozen, antenna, levels, faults and record
have nothing to judge. Its views were copied into `views/` when the flow
started reading them back, before the sign-off command began, and are
committed at `9d077bb`. The commits after `2a9a589` up to `1450ef5` change the bench's
power-up seed in `design.json`, the documents, the views and the records;
the sign-off command read the bench and configuration of `30c5536`. Of the
own checks, scan shift, SLVT share, pin edges, the reset simulation and
clock skew (78.0 ps at SS against 80 ps) pass, and the idle power record
passes at 12.0%. Utilization fails, as the frozen outline fixes, and stands
in `signoff/pending`, so the block is not released. The figures here come
from run r57 and its sign-off run unless a row names another run.

**The layout is one RTL change behind the sources.** Commit `b2149c7`
changes the register file so that `STATUS.READY` reads 0 for four `hclk`
edges after `hresetn`. Run r57 laid out the RTL before it. Run r58,
`make signoff` from an empty build folder at `b2149c7`, routed to zero
router violations (eight passes, 112.5 min), and its ECO met setup in the
flow's report (+2.3 ps at SS) but left hold at -20.8 ps at FF on two
endpoints, which flavour swaps cannot mend: the paths from `scan_in[4]` and
`scan_in[5]` into the scan inputs of the chain heads
`u_select.score_word[62]` and `u_cfg.cfg_next[150]`, which the flow times
under its functional constraints with `scan_en` free (record r58). The
sign-off command, which holds `scan_en` by case analysis and times shift
paths under constraints of their own, has not been run on r58, so no
sign-off figure here is of the current RTL, and the current RTL is not
signed off. On the current sources, the sign-off
command's lock, design, bench (16 of 16) and mutants (30 of 30, and 16 of
20 in control) checks pass, in runs of those groups alone at `dc3e27e`.

The RTL was frozen at commit `17e31aa` and changed four times after the
freeze. Commit `3b0d55e` answered three reports of run r23 (idle power, the
setup miss from `rst_n` into the slot clock gate, and a configuration
transfer that an `hresetn` pulse could apply twice), reviewed before it was
written (`doc/design_review.rst`, C1 to C6). The commits after `cafd97c` up to
`bc4c9d2` mend six faults seen at the ports, each with a bench case that
failed before the mend: a one-edge `rst_n` at power-on that the always-on
root gate could miss, stream ports that took a transfer in the cycle after
the reset edge, an indirect read that a closely following core reset
returned as zero with OKAY, a mute shorter than three slots that lost the
last updates, a command merged with the reset image after `hresetn`, and
8-bit kernels that were zero at ordinary transmit levels (the narrowing now
keeps bits 4 to 11, and the specification gives the transmit range, -13.5
to -6 dBFS). That change was reviewed after its RTL was written
(`doc/design_review.rst`, P1 to P3), and its layout was run r56. Commit
`2a9a589` mends a power-on fault: an `hresetn` that ended before the
core-unavailable level had crossed into `hclk` let the register file
believe an acknowledge from its power-up state and read back power-up values
in `SRAM_RDATA`, `CFG_INDEX` and `CFG_COUNT`. `hresetn` now keeps only a
transfer that was in flight, and no acknowledge is believed in the four
`hclk` edges after it; the resets run checks those registers from power-up
and failed before the mend. Its layout is run r57. Commit `b2149c7` mends
the last reader of the same power-up state: `STATUS.READY` came straight
from the busy synchronizer, so the first `STATUS` read after a one-edge
`hresetn` at power-on could return its power-up value, and after `hresetn`
in operation the first read gave 0x7 where the reset value is 0x6. `READY`
now reads 0 for the same four `hclk` edges; the resets run checks `STATUS`
in the first cycle after each `hresetn`, and failed before the mend. Its
layout is run r58. The outline stays frozen.

Runs r47 and r49 ran one flow from empty and routed differently. Runs r52
to r54 found where they part and end it (record r52 to r54): the tree
repair's mirroring step took its cells in the order of their memory
addresses, and it was dropped (`240fb9c`). Since then every stage has been
shown to repeat byte for byte at 14 threads, from synthesis to the views
(r52 to r54c). The global-route stage also repairs hold with a 5 ps margin
(`cd850eb`).

From an empty folder to the read views took 3 h 28 min in r57, with the
detailed router at zero violations after seven passes (117.2 min, a peak of
48,861,940 kB resident by `/usr/bin/time`, on a machine of 47 GB that
carried a 16 GB swap file added outside the project). The sign-off command
and the own checks took 51 min more.

![Placed registers of run r57 by unit](doc/img/placed.png)

*Registers of run r57 after placement, coloured by unit, drawn by
`scripts/placement_picture.py` from the placed DEF: scanner lane blue,
receive path red, update lane green, selector purple, coefficient file
brown, history pink, gather olive, kernel generator cyan, MAC lanes orange,
register file grey, configuration navy, sequencer black. History SRAMs H0 to
H3 stand in two columns around the centre channel, park SRAMs P0 to P3 in
the corners and the score SRAM S on the east band. The placer has no region
per unit, and it puts the coefficient file east of the channel rather than
in the west gap that the plan gives it.*

![Routed design, run r57](doc/img/routed.png)

*Signal and clock wires of run r57, routed to
zero router violations, drawn by `scripts/routed_picture.py` from the final
DEF with the supply rails and straps left out: M2 grey, M3 yellow, M4 blue,
M5 green, M6 orange, M7 red, SRAMs outlined. M7 carries the long
north-south runs of the centre channel and beside the score SRAM.*

## Targets and results

| target | specification | result | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, with OCV | 1.0 GHz | r57: -56.1 ps (TNS -3.53 ns) after the tree and its repair, -75.7 ps (TNS -21.5 ns) on the global routes, -71.7 ps (TNS -5.82 ns) routed; after the ECO's 3,591 swaps +2.3 ps in the flow's report on the final extraction; sign-off: setup met in both modes at every corner, +2.34 ps | run r57 and its sign-off run |
| fabric clock | 250 MHz | met at every corner in sign-off | sign-off run of r57 |
| hold at FF | no negative slack | r57: -30.3 ps after the tree and its hold repair (18,849 buffers), -35.5 ps on the global routes and +5.0 ps after 850 hold buffers there, -2.3 ps routed; after the ECO's swaps +0.7 ps in the flow's report; sign-off: hold met in both modes at every corner, +0.958 ps at FF | run r57 and its sign-off run |
| slew, capacitance, fanout | slew at most 320 ps, clock pins at most 60 ps at typical | sign-off's electrical check passes on r57 (worst slew 287.9 ps); its ECO found no pin over the limit | sign-off run of r57 |
| sustained throughput | at most 16,000 cycles per 1,000 samples | 16,000 | sign-off run of r57, test=workload |
| receive-to-corrected latency | at most 6 cycles | 2 | same |
| bit-exact output | every corrected sample equals the model | 16 of 16 bench items pass | same |
| cancellation at ordinary transmit levels | the radio's levels (the specification's Transmit level gives -13.5 to -6 dBFS) | both blocks of every branch found; residual PIM 0.0007 to 0.0009 of the received PIM at -13.5 dBFS, under 0.0001 at -6 dBFS | sign-off run of r57, test=swaps |
| coverage | 90% of lines and branches | 99.1% of lines, 97.3% of branches | sign-off run of r57 |
| mutants caught | 85% of 30, 70% of 20 in control | 100% and 80% | sign-off run of r57 |
| size | about 50,000 placed cells in the requirements, corrected to 118,013 cells (the specification's Floorplan section derives it from the flops that the function fixes); the size check allows 1.5 times the limits' 100,000 at synthesis | 118,013 cells after synthesis of the frozen RTL, the corrected estimate itself; 113,027 after synthesis of the RTL of `2a9a589` (size check passes); 142,492 standard cells on r57's final database (fill, decap and taps excluded); one scanner lane | runs r23 and r57 |
| outline | 3:2 at 52% starting utilization, frozen at RTL freeze | frozen 273.942 x 182.520 um core, die 276.102 x 184.680 um (50,990.5 um2); 52.09% at the first floorplan with the frozen RTL (r23), 51.33% with the RTL of `2a9a589` (r57), so the own check fails (57.36% final); 51.40% at the first floorplan of r58 (the RTL of `b2149c7`) in the flow's log | `make own-checks` on r23 and r57; r58's floorplan log |
| SLVT share | at most 32% of cells | 5.04% of 142,492 standard cells, after the ECO's swaps | `make own-checks` on r57 |
| pin edges, SRAM placement, halos, chains, frozen outline | as planned | every item passes | `make ci-flow` (floorplan check on the global placement) at `7038bc1` |
| pin edges (own check) | transmit west, receive south, corrected north, AHB-Lite east | 0 of 483 ports off their edge | `make own-checks` on r57's final database |
| scan | eight chains balanced within one flop | 8 chains (17,725 flops), 8,928 shift cycles with every bit as expected | `make own-checks` on r57's final database |
| four-state reset | no control output unknown after reset | pass | `make own-checks` on r57's synthesized netlist |
| clock tree | insertion at most 600 ps at SS (the specification's budget, derived again from the root gates' enables), skew at most 80 ps at the rising edge | met: `clk` skew 78.0 ps at SS (62.1 ps typical, 56.9 ps FF), insertion 538.6 ps at SS; `hclk` insertion 190.8 ps; sign-off's clocks check clean. r56 gave 82.8 ps with the same clock flow | `make own-checks` and the sign-off run on r57's final database |
| idle standard-cell power | at most 15% of full load | 12.0% (5.774 of 47.930 mW) with extracted parasitics at the typical corner; idle clock 2.858 mW, registers 1.722 mW (r23: 22.2%) | `make idle-power` on r57's final database |
| routing on M2 to M7 | no overflow | 0 overflow at global route, 28.51% of resources; 0 detailed-router violations after seven passes (117.2 min, peak 48.9 GB with swap); sign-off's routing check clean, 981,354 um of wire | run r57 and its sign-off run |
| static IR drop | within 3% per rail | 1.38% worst drop on VDD (9.68 mV), 1.38% on VSS, from the sign-off run's own power | sign-off run of r57 |
| DRC, LVS, equivalence | no class beyond a stock block's, clean, equal | drc, lvs, equiv and rtl pass (LVS by traced metal, no device extraction in ASAP7) | sign-off run of r57 |

## Using the repository

You need the machine's tools on the path: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off on the sources (lock, design, bench, mutants, coverage) beside the flow through global placement, the floorplan check, `signoff run --early` and the four-state reset simulation |
| `make bench` | `signoff run signoff/pimc.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan, scan flops, power grid, global placement with stitching, detailed placement |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets and to the frozen outline |
| `make check-floorplan-selftest` | the floorplan check on a copy of the placement with a wider die, which it must reject |
| `make xcheck` | four-state reset simulation of the synthesized netlist (Icarus) |
| `make own-checks` | the project's own checks of what the sign-off command does not measure: scan shift through every chain, SLVT share, pin edges, utilization, clock skew and insertion, and the reset simulation |
| `make own-checks-selftest` | each own check on a bad input from `tests/cases`, which it must fail |
| `make cts route eco final views` | clock tree (`4_1_tree.odb`), port registers and repair at both corners (`4_cts.odb`), global routing (`5_1_grt.odb`), detailed routing (`5_route.odb`), the timing ECO on the routed wires (`5_2_eco.odb`, flavour swaps only: setup, slew, hold on the paths and at the endpoint flip-flops), fill and GDS, hand-off views (LEF, Liberty and SPEF for each corner, the netlist with and without the physical cells, SDC for each mode), each read back in a fresh OpenROAD session |
| `make views-selftest` | the views' read-back on a timing model cut short, which it must reject |
| `make signoff` | everything from the sources to the GDS and the views, then `signoff run signoff/pimc.toml --record` with the own checks and the idle power record beside it; `ROUTE_PASSES=1` stops the detailed router after one pass, `GRT_SETUP_REPAIR=1` repairs setup on the global routes (about 50 minutes), `ROUTE_CORES` sets the detailed router's threads |
| `make idle-power` | standard-cell power with the carrier muted against the sustained workload, on a netlist from the latest database, written to `doc/idle_power.rst` as well; `RUN_NAME` names the run there (the commit by default) |
| `$PYTHON_EXE scripts/placement_picture.py DEF PNG` | the placement picture above, from a placed DEF (`3_place.def`), with a Python that has the klayout module |
| `$PYTHON_EXE scripts/routed_picture.py DEF PNG` | the routed picture above, from a routed DEF (`6_final.def`), without the supply grid |
| `make idle-power-document` | `doc/idle_power.rst` again from the figures that the last `make idle-power` left, without simulating |

Results go to `build/`, which you can make a link to a cache folder. Every
stage restarts when the content of its inputs changes. `make -j3 signoff`
writes the three timing views side by side. CI runs `make ci`; it was last run on this machine through `.ci/run`, in a
fresh clone of commit `40da63f` with an empty HOME, and passed in about 9 minutes.

## Documents

- `doc/specification.rst`: the function, bit for bit, the slot schedule,
  clocks, resets, memories and regions.
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/design_review.rst`: the review of the plan and of the change after the
  freeze, and the case that covers each finding.
- `doc/integration.rst`: what the chip team needs to place and connect the
  block.
- `doc/idle_power.rst`: the idle-to-full-load power record, written by
  `make idle-power`.
- `runs/`: the table of runs and a record of each run that decided something.
- `signoff/pending`: what the sign-off command still fails, with figures.

## Open items

- The current RTL (`b2149c7`) is not signed off. Its layout, run r58,
  misses hold at FF in the flow's report after the ECO by 20.8 ps from
  `scan_in[4]` to the scan input of `u_select.score_word[62]` and by
  12.5 ps from `scan_in[5]` to that of `u_cfg.cfg_next[150]`, both chain
  heads, under the functional constraints with `scan_en` free. Both met
  at global route. Whether sign-off's shift mode sees a miss there is not
  known. The next step is the sign-off command on r58's views; if shift
  hold fails, an ECO stage that adds a delay cell on each of the two scan
  inputs and routes them on r58's routed database, since the ECO only
  swaps flavours.
  r58's views are not committed; `views/` and the pictures here are
  r57's, and r58's pictures are in its record.
- Clock skew: met on r57 at 78.0 ps at SS against 80 ps, with 2 ps to
  spare and the clock flow of r56, which gave 82.8 ps (88.9 ps on r54). The
  RTL change moved the placement and with it the padded branches behind the
  clock gates, which route later than the placement estimate foresees
  (record r52 to r54). Nothing in the flow holds skew under 80 ps, so
  another RTL or flow change can lose it again. What is left to try is a
  clock estimate calibrated on this design's extracted routes, or padding
  early groups in the ECO on the routed database.
- Release: 1.0 is not tagged, because utilization fails. r57's sign-off
  command gives SIGNOFF PASS, but r57 started at `2a9a589`, which held r56's
  views; its own views were copied in during the run and committed at
  `9d077bb`. A run from empty at a commit that holds r57's views is
  expected to rebuild them, since the flow's inputs are unchanged (the
  changed `design.json` restarts synthesis, of which it gives only the file
  list); that run has not been made.
- Hold margin: r57's hold at FF is +0.958 ps at sign-off, after the ECO's
  swaps, so the block has under 1 ps to spare.
- Repeatability: synthesis through placement gave equal outputs in r47,
  r49 and r52, the tree repair and global route in r53 and r53b, the
  detailed route in r54 and r54b, and the ECO, finish and views in r54 and
  r54c, each at 14 threads. r56 and r57 were not repeated. Other thread counts were
  not tried.
- `make signoff` ends with exit 1 on r57 because the utilization own check
  fails (the sign-off command and the idle power record exit 0), as listed
  in `signoff/pending`.
- Utilization: 51.33% at the first floorplan against 52 +/- 0.5% (r57). The
  outline was frozen at 52.09% with the RTL of commit `17e31aa`, the later
  RTL changes synthesize to fewer cells, and the outline does not change
  after the freeze, so this miss stays.
- Router memory: the detailed router peaks at 46.8 (r46) to 48.4 GB
  (r56: 48.6 GB, r57: 48.9 GB, r58: 48.8 GB for the stage) resident, against the machine's 47 GB. r47's
  router was killed for want of memory, and r49's finished only because
  the machine carried a 16 GB swap file, added outside the project; r54's
  r56's, r57's and r58's ran with the same swap file; `swapon` showed 0 B of it in
  use twice during r56's first router passes, and 0.9 GB during r57's
  second pass, with no paging seen by `vmstat`. What sets the router's memory has not been found, so a
  `make signoff` from empty needs more memory than 47 GB or a smaller
  hold repair.
- Machine: the figures come from a 15-core AMD EPYC, on which one router
  pass takes 40% of its time on the machine of r41. From an empty folder
  to the read views took 2 h 45 min in r56 and 3 h 28 min in r57 (its
  detailed route 117 min against 88); on the slower machine a
  `make signoff` from empty takes about 6.5 to 7 hours.
- DRC: sign-off's deck drew 107 of the die's 532 windows in r57; other
  windows (`--seed`) were not drawn. 51,032 markers lie in 15 rules that
  stock blocks break too, which the check does not judge.
- `rtl` check (r57): every item passes, with one note. 713 of the 54,908
  compare points (the scanner lane's `square` registers among them) rest on
  20,000 random cycles rather than a proof. The check compares with
  `scan_en` low only.
- Mutants (r57's sign-off run): four survivors, all in control logic (92,
  94, 96, 100). Numbers 92 and 94 are analysed in run record r02, and 96
  and 100 in record m01: neither can change an output in a reachable state.
  Number 12 (the reset term that opens the scanner and update-lane gate),
  which survived earlier draws, is caught by the resets run from a chosen
  power-up seed: 1207 in r57's sign-off run, and 588 (listed below) on the
  RTL of `b2149c7`, in a run of the mutants check alone at `dc3e27e`. Three more that survived the draw on the changed
  RTL (27, 28 and 93: the receive path's sub-sample valid, a scanner operand
  bit and the history macro's enable) got directed cases in the resets and
  line-rate runs (`bc4c9d2`) and are caught.
- No run makes a selector decision for a branch whose swap is still pending,
  which the specification allows after a shorter window is written.
- The bench list holds twelve runs, the most that sign-off's design check
  allows, so the second seed of `test=resets` made room for
  `test=hreset_pulse`, and the new cases for the port faults sit inside
  existing runs.
- Transmit level: above -6 dBFS the 8-bit kernels clip, and a candidate's
  score, formed from the clipped correlation, overstates its power against
  an active block's energy (about twice at -3 dBFS), so blocks within about
  3 dB of each other swap at every rescan. `+test=thrash` (three blocks of
  kernel 0 for two slots, run by hand because it takes about 17 s) gives
  no slot change after the first rescan at 0.35 of full scale per part, one
  in each later rescan at 0.15 (a weaker block held for one rescan), and 6
  and 8 at 0.50. A score that matches the clipping, such as an active
  block's energy from the same clipped correlation, was not built.
- Mutant 12 is caught only from some power-up states. The mutants check
  runs the bench on a netlist of its own, whose power-up values differ from
  the RTL bench's for the same seed. With the RTL of `b2149c7`, 125 of seeds
  1 to 1,676 catch it there, and of the 71 lowest of those only 588 also
  meets the resets run's other needs. In an operating
  reset the registers behind that gate hold only finished work, as record
  r02 found.

Known weaknesses, found by the unit tests and reviews of the code and not yet
fixed:

- The kernel generator's four transmit holding registers are held by clock
  gates whose enable is `tx_valid & tx_ready`, so a port reaches a gate
  enable in the same cycle. Sign-off's setup check on r46 passed it, with
  less margin than a register's data input would have.
- `test=hreset_pulse` cannot read the index at which an interrupted
  transfer took effect, since no register records it. It takes the first
  sample of the pass-through span that ends at the default image's index
  instead, which holds for the image it writes (every branch disabled).
- The testbench holds its assertions off until the first reset has ended.
  Only the resets run starts from random initial values
  (`+verilator+rand+reset+2 +verilator+seed+588`), chosen because it
  powers the always-on gate up closed, makes the RTL before `2a9a589` read
  a power-up value in `CFG_INDEX`, makes the RTL before `b2149c7` read
  `STATUS` as 0x7 in the first cycle after `hresetn`, and makes mutant 12
  fail on the mutants check's netlist. Which flop gets which value follows
  Verilator's variable order, so another RTL or bench edit can move it and
  lose any of the four: the RTL change of `b2149c7` lost mutant 12 with the
  earlier seed 1207.
- Calling the bench's `bring_up` a second time, after an epoch has drained,
  takes sample 0 into the core just before its reset; the mute test's second
  epoch holds the sources first to avoid it.
- In scan capture the always-on gate's enable flop holds whatever the chain
  loaded, so a capture with 0 there and `rst_n` high gives the always-on
  registers no capture edge. The project generates no test patterns.
- At power-on, `SRAM_RDATA0`, `SRAM_RDATA1`, `CFG_INDEX` and `CFG_COUNT`
  read 0 until the first acknowledge only if `clk` samples `rst_n` low no
  later than one `hclk` cycle after `hresetn` ends (specification, Resets).
  If `clk` starts later than that, the register file can still believe an
  acknowledge from its power-up state, and `STATUS.READY` can read the busy
  synchronizer's power-up value from the fifth `hclk` edge after `hresetn`.
  The bench powers up with `rst_n` low
  at the first `clk` edge only, and no run starts `clk` late.
- `STATUS.BUSY` can still read 0 for about three `hclk` cycles after `rst_n`
  falls, while the core-unavailable level crosses.
- The AHB read path takes the held status words into `ahb_hrdata` in the
  cycle that the synchronized acknowledge is believed. It is bounded by
  `set_max_delay`, and sign-off's crossing check (on r46's final
  netlist) accepts it as qualified data, which it checks by structure only.
- The reset check runs on the synthesized netlist, because Icarus cannot
  compile the RTL.
- The scan shift check compares the netlist with the chain file, with
  zero-delay models built from Liberty and a hand-written clock-gate model;
  shift-mode hold is left to static timing. It simulates only the cells that
  reach clocks, the scan enable and the chains (`--full` takes all).
- The skew check takes the late arrival with derates at every clock pin, so
  its figure is about 5% pessimistic. It measures every sink at the rising
  edge. The lockup latches open on the falling edge, 15 to 64 ps after the
  rising edge reaches their neighbours, and that arrival is reported beside
  the verdict rather than judged.
- The scan reorder after the tree reads the chain file that it rewrites.
  When `make` restarts at the tree, the reorder therefore starts from its
  own earlier order rather than from the stitched one. Membership of each
  chain is the same either way and the order is rebuilt from the tree, so
  only ties between equally near flops can differ from a run from empty.
  Global placement writing the stitched chains to a file of their own
  would end it, at the cost of restarting the flow at global placement.
- The ECO mends hold and slew only by swapping cells to a flavour of the
  same outline: drivers on failing hold paths to RVT, the flip-flop at a
  hold endpoint under 2 ps to RVT, and a driver over the slew limit to
  SLVT. It adds no cells. An ECO that added hold buffers and routed them
  incrementally was tried in r48: in a fresh session the detailed router
  routed every net again, at more memory than a full route, and the trial
  was stopped. A miss larger than the swaps can take therefore stays open.
- Read incrementally, the ECO's timing misjudged flip-flop swaps: in r48
  and r49 it read setup at SS 0.8 to 1.35 ns short just after swapping
  `u_rx.g_branch[1].fifo_value[10]` or `u_select.pair2[26]`, while the
  same swaps read setup met in a fresh session, and r49's undone swap left
  sign-off's hold miss. Why the incremental figure is wrong has not been
  found. Since commit `5c9dc8c` every delay is recomputed before each
  judgement, which costs about 17 of the ECO's 19 minutes.
- The registers behind the input ports, which get the larger hold margin in
  the tree stage's repair, are found by a timing-path search capped at
  5,000 endpoints (817 in r47), which stops the flow if the cap is reached.
  The same script has the set from `get_fanout` already, and using it would
  drop the cap; that needs one run to show it gives the same registers.
- The tree stage removes clock buffers left without a load in a loop of its
  own, which repeats the idle-buffer sweep at the end of the scan reorder
  (`flow/stitch.tcl`) and scans every instance each round where the sweep
  follows a worklist. One procedure should serve both.
- The idle power record takes activity from a zero-delay simulation, so
  glitches are not counted.
- The shift constraints cut hold from the `hclk` flops to the core's scan
  flops' data inputs by name (`u_ahb` holds every `hclk` flop); a new `hclk`
  flop elsewhere would need the exception widened.
- The ECO stage read its constraints before its parasitics until commit
  `89c33f2`, and r23's ECO swapped cells against port budgets taken from the
  placement estimate of the tree (-44.9 ps after its swaps, where the
  finish stage gives -31.2 ps). With the new order, trial r31 agrees with
  the finish stage within 0.1 ps, and r46's ECO left hold at -7.5 ps where
  sign-off reads -7.4 ps.
- The global-route stage stops with an error when the endpoints under its
  5 ps hold margin reach the path search's cap of 2,000. Runs r53 and r54
  had 291, so the stop has not been seen to act.
- The tree stages time the tree on the placement estimate, which put the
  padded branches behind the park and bank gates up to 38 ps early against
  their routed wires in r54 (77 ps behind the mean at FF on r53's global
  routes). The skew misses of r54 and r56 and most of the global-route hold
  repair come from there, and neither the placement estimate nor the global
  routes (72.5 ps in r54) foresee the routed spread; r57 met skew by 2 ps
  with the same method.
