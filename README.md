# Kamet-PIMC

Kamet-PIMC cancels the passive intermodulation that the four transmit branches
of a 4T4R FDD radio unit leak into its four receive branches. It forms eight
third-order cross-antenna kernels `x_a * x_b * conj(x_c)` from the transmit
samples, keeps 64 lags of them in four replicated history SRAMs, and subtracts
from every received sample an adaptive filter (proportionate NLMS) over the
two kernel blocks per branch that a background scanner finds strongest. It is
one flat ASAP7 hard macro clocked at 1.0 GHz, with nine SRAMs.

**Status: not signed off.** The RTL was frozen at commit `17e31aa` and
changed once after the freeze, at commit `3b0d55e`, for three reports of run
r23: idle power, the setup miss from `rst_n` into the slot clock gate, and a
configuration transfer that an `hresetn` pulse could apply twice. The change
was reviewed before it was written (`doc/design_review.rst`, C1 to C6), and
the bench (16 of 16 items, among them the new `test=hreset_pulse`),
coverage, mutants and the four-state reset simulation pass on it. The
outline stays frozen.

Run r46 (`make signoff` from an empty build folder at commit `bd6e8ba`,
with the Makefile's pinned 14 threads) is the first run of the changed RTL
routed to the end, and the table below gives its figures unless a row says
otherwise. The detailed router ended with zero violations after seven passes
in 99.8 minutes, and the views were written 2 h 46 min after the start. Their
read-back then stopped `make` on 20 clock leaf buffers left without a load,
so the sign-off command, the own checks and the idle power were run by hand
on the same build folder. The sign-off command passes 21 checks, among them
equiv, gatesim, grid, ir, power, mutants and rtl. DRC, LVS, routing and
clocks fail only because their pending rows, written for r23, found nothing
to hold, so on r46 they are clean. Three items stay open: hold at FF on one
endpoint (-7.4 ps, from `rst_n`), 23 pins over the slew limit at SS (worst
348.7 ps against 320 ps), and the committed views. Every own check passes
except utilization, which the frozen outline fixes (below), and idle power
is 12.8% of full load.

Commit `360e642` fixes the three causes (record r46): the tree stage
removes buffers left without a load, the registers behind the input ports
get a larger hold margin in the repair, and the slew repair on the global
routes aims lower. Run r47 takes that commit from an empty build folder.
Its larger hold repair (12,488 buffers against 9,020) took the detailed
router past the machine's 47 GB, and the kernel stopped it in its second
pass. The route stage was started again with a swap file added to the
machine by hand. It routed to zero violations, and after the ECO the
flow's own reports give setup met at SS, hold at FF at -1.4 ps on five
scanner-lane registers (the miss from `rst_n` is gone), and 2 pins over
the slew limit at SS (worst 323.7 ps), against r46's 23. Its sign-off
command, cut short by the session's end, had confirmed both figures and
passed lvs, drc, equiv, gatesim and 14 more checks; the rest of it and the
own checks did not finish (record r46). Its views were written and read back, and are the
ones in `views/`. The figures here come
from commit `bd6e8ba` (run r46) unless a row says otherwise.

![Placed registers of run r37 by unit](doc/img/placed.png)

*Registers of run r46 after placement (the same picture as run r37's), coloured by unit, drawn by
`scripts/placement_picture.py` from the placed DEF: scanner lane blue,
receive path red, update lane green, selector purple, coefficient file
brown, history pink, gather olive, kernel generator cyan, MAC lanes orange,
register file grey, configuration navy, sequencer black. History SRAMs H0 to
H3 stand in two columns around the centre channel, park SRAMs P0 to P3 in
the corners and the score SRAM S on the east band. The placer has no region
per unit, and it puts the coefficient file east of the channel rather than
in the west gap that the plan gives it.*

![Routed design, run r46](doc/img/routed.png)

*Signal and clock wires of run r46, routed to zero router violations,
drawn by `scripts/routed_picture.py` from the final DEF with the supply
rails and straps left out: M2 grey, M3 yellow, M4 blue, M5 green, M6
orange, M7 red, SRAMs outlined. M7 carries the long north-south runs of the
centre channel and beside the score SRAM.*

## Targets and results

| target | specification | result | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, with OCV | 1.0 GHz | r46: -5.7 ps after placement (8 endpoints), -25.6 ps (TNS -1.72 ns) after the tree and its repair, -78.3 ps (TNS -21.5 ns) on the global routes, -64.4 ps (TNS -4.53 ns) routed; after the flavour-swap ECO (3,795 swaps) 0.0 ps; sign-off: setup met in both modes at every corner (+0.018 ps at SS) | run r46 and its sign-off run |
| fabric clock | 250 MHz | met at every corner in sign-off; WNS +1,145.9 ps after placement | run r46 |
| hold at FF | no negative slack | +1.5 ps after the tree and its hold repair (9,020 buffers), -1.1 ps on the global routes, -13.0 ps routed, -7.5 ps after the ECO's hold swaps; sign-off: -7.4 ps at FF on 1 of 37,212 endpoints (`rst_n` to `u_seq.rx_ok[1]`), in both modes, met at typical and SS | run r46 and its sign-off run |
| slew, capacitance, fanout | slew at most 320 ps, clock pins at most 60 ps at typical | 23 pins over 320 ps at SS (worst `_175591_/B2`, 348.7 ps, mostly on one 36-pin net), 16 at typical, 17 at FF; no clock pin over 60 ps | sign-off run of r46 |
| sustained throughput | at most 16,000 cycles per 1,000 samples | 16,000 | sign-off run of r46, test=workload |
| receive-to-corrected latency | at most 6 cycles | 2 | same |
| bit-exact output | every corrected sample equals the model | 16 of 16 bench items pass | same |
| coverage | 90% of lines and branches | 98.4% of lines, 95.5% of branches | sign-off run of r18; the coverage check passes on r46 |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 80% | sign-off run of r18; the mutants check passes on r46 |
| size | about 50,000 placed cells in the requirements, corrected to 118,013 cells (the specification's Floorplan section derives it from the flops that the function fixes); the size check allows 1.5 times the limits' 100,000 at synthesis | 118,013 cells after synthesis of the frozen RTL, the corrected estimate itself; 112,449 after synthesis of the changed RTL (size check passes); 132,421 standard cells on r46's final database (fill, decap and taps excluded); one scanner lane | runs r23 and r46 |
| outline | 3:2 at 52% starting utilization, frozen at RTL freeze | frozen 273.942 x 182.520 um core, die 276.102 x 184.680 um (50,990.5 um2); 52.09% at the first floorplan with the frozen RTL (r23), 51.25% with the changed RTL, so the own check fails (56.23% final) | `make own-checks` on r23 and r46 |
| SLVT share | at most 32% of cells | 6.93% of 132,421 standard cells on r46's final database, after the ECO's swaps | `make own-checks` on r46 |
| pin edges, SRAM placement, halos, chains, frozen outline | as planned | every item passes | `make ci-flow` (floorplan check on the global placement) at `7038bc1` |
| pin edges (own check) | transmit west, receive south, corrected north, AHB-Lite east | 0 of 483 ports off their edge | `make own-checks` on r46's final database |
| scan | eight chains balanced within one flop | 8 chains of 2,213 or 2,214 flops (17,711), 8,920 shift cycles with every bit as expected | `make own-checks` on r46's final database |
| four-state reset | no control output unknown after reset | pass | `make own-checks` on r46's synthesized netlist |
| clock tree | insertion at most 600 ps at SS (the specification's budget, derived again from the root gates' enables), skew at most 80 ps at the rising edge | `clk` skew 77.6 ps (SS), 61.0 ps (typical), 52.6 ps (FF), insertion 532.4 ps at SS; `hclk` skew 9.8 ps, insertion 176.5 ps; sign-off's clocks check clean | `make own-checks` and the sign-off run on r46's final database |
| idle standard-cell power | at most 15% of full load | 12.8% (6.040 of 47.292 mW) with extracted parasitics at the typical corner; idle clock 3.048 mW, registers 1.725 mW (r23: 22.2%) | `make idle-power` on r46's final database |
| routing on M2 to M7 | no overflow | 0 overflow at global route, 28.77% of resources, 1,211,198 um; 0 detailed-router violations after seven passes (99.8 min, peak 46.8 GB); sign-off's routing check clean | run r46 and its sign-off run |
| static IR drop | within 3% per rail | 1.57% worst drop on VDD (11.0 mV), 1.44% on VSS, from the sign-off run's own power | sign-off run of r46 |
| DRC, LVS, equivalence | no class beyond a stock block's, clean, equal | DRC: no marker beyond the 16 rules that stock blocks break too, in the 107 of 532 windows drawn; LVS clean (traced metal, no device extraction in ASAP7); equivalence and the `rtl` check pass | sign-off run of r46 |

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
writes the three timing views side by side. CI runs `make ci`; it passed in 982 s at commit `f0f18f8`, and was not
run for this landing, since runs r46 and r47 had the machine.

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

- Hold: r46's sign-off run misses hold at FF on one endpoint, by 7.4 ps
  (`rst_n` through a long-wire buffer to `u_seq.rx_ok[1]`, whose routed
  clock comes 61 ps after the mean arrival that the port's delay counts
  from). The ECO's swaps to RVT took it from -13.0 ps and can go no
  further, since the path's cells are RVT already. Commit `360e642` gives
  the registers behind the input ports 40 ps more hold margin in the
  repair. In run r47 that miss is gone, and five endpoints miss by up to
  1.4 ps at FF in the flow's own report (the gather's `scan_opnd` into the
  scanner lane's `line_in`), which the ECO's swaps could not mend.
- Electrical: 23 pins over the 320 ps slew limit at SS on r46, most of
  them on one 36-pin net whose routed slew came 36% over the global-route
  repair's aim. Commit `360e642` raises that repair's margin from 20% to
  30%, and in run r47 two pins stay over, by up to 3.7 ps (the flow's
  own check at SS on the final database, not sign-off's).
- Hand-off views: `views/` holds r47's abstract and timing models (commit
  `360e642`), whose read-back in fresh sessions passed. A run can only pass
  sign-off's `rebuilt` check on a commit that already holds the views that
  it builds, so a change to the flow or the design needs one more run.
- Utilization: 51.25% at the first floorplan against 52 +/- 0.5%. The
  outline was frozen at 52.09% with the RTL of commit `17e31aa`, the RTL
  change removed 5,564 cells, and the outline does not change after the
  freeze, so this miss stays.
- Router memory: r46's router peaked at 46.8 GB of the machine's 47 GB,
  and r47's, with 3,468 more hold buffers, was killed for want of memory
  (record r46). What sets the router's memory has not been found, so a
  `make signoff` of the current commit needs more memory than the machine
  has, or a smaller hold repair.
- Machine: r46's figures come from a 15-core AMD EPYC, on which one router
  pass takes 40% of its time on the machine of r41. The router's second
  pass peaks at 46.8 GB of the 47 GB, so nothing else can run beside it,
  and on the slower machine a `make signoff` from an empty folder takes
  about 6.5 to 7 hours rather than r46's 3.5.
- DRC: sign-off's deck drew 107 of the die's 532 windows in r46; other
  windows (`--seed`) were not drawn.
- `rtl` check (r46): every item passes, with one note. 718 of the 54,873
  compare points (the scanner lane's `square` registers among them) rest on
  20,000 random cycles rather than a proof. The check compares with
  `scan_en` low only.
- Mutants: one survivor in the clock root (11) and four in control logic
  (92, 94, 96, 100). Numbers 11, 92 and 94 are analysed in run record r02,
  and 96 and 100 (the selector's restore scheduling and park target, 97
  and 100 before the RTL change) in record m01: neither can change an
  output in a reachable state.
- No run makes a selector decision for a branch whose swap is still pending,
  which the specification allows after a shorter window is written.
- The bench list holds twelve runs, the most that sign-off's design check
  allows, so the second seed of `test=resets` made room for
  `test=hreset_pulse`.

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
  Its runs with random initial values (`+verilator+rand+reset+2`, 40 seeds of
  `test=resets`) were made by hand and are not in the sign-off bench list,
  which has no room left.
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
- The ECO's register swaps are judged in its own session, and there two
  of them (`u_rx.g_branch[1].fifo_value[10]` and `u_select.pair2[26]`)
  read setup at SS 1.35 and 0.81 ns short, so the ECO undid them. Made
  alone on the written database in a fresh session, the same two swaps
  read setup met and hold at FF +0.3 ps, against the ECO's +0.1 ps. The
  cause of the in-session figure has not been found. The ECO errs on the
  cautious side there, and recomputes every delay after each undo, since
  a trial without that read setup 1.35 ns short after its undos where the
  written database read setup met.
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
