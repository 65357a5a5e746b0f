# Kamet-PIMC

Kamet-PIMC cancels the passive intermodulation that the four transmit branches
of a 4T4R FDD radio unit leak into its four receive branches. It forms eight
third-order cross-antenna kernels `x_a * x_b * conj(x_c)` from the transmit
samples, keeps 64 lags of them in four replicated history SRAMs, and subtracts
from every received sample an adaptive filter (proportionate NLMS) over the
two kernel blocks per branch that a background scanner finds strongest. It is
one flat ASAP7 hard macro clocked at 1.0 GHz, with nine SRAMs.

**Status: not signed off.** The RTL is frozen at commit `17e31aa` and passes
every testbench run bit-exactly against the reference model. Run r13 (flow
commit `706d812`, from r11's placement) built the clock tree, repaired timing
at both corners and routed globally with no overflow, then repaired setup on
the global routes: setup misses by 80.4 ps at the slow corner and hold by
40.8 ps at the fast corner, and the tree misses its insertion target.
One pass of the detailed router left 41,134 violations, and fill, the GDS
and the routed timing followed (setup -75.6 ps, hold -55.7 ps with
extracted parasitics). A whole sign-off run on this GDS has not ended. Of its checks
that reported, lock, size, design, structure, bench, coverage, mutants,
gatesim, equiv, crossings, placement, grid, macros, power, parasitics and
corners pass, and DRC (12 rule classes), LVS (2,244 shorts), electrical and slack fail; record r13
lists them. The flow figures come from the runs named in the table, whose
commits are in `runs/README.rst`.

![Routed design, run r13](doc/img/routed.png)

*Routed design of run r13 after one router pass, layers M2 to M7:
history SRAMs H0 to H3 in two columns around the centre channel, park SRAMs
P0 to P3 in the corners, the score SRAM on the east band.*

## Targets and results

| target | specification | result | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, with OCV | 1.0 GHz | WNS +0.1 ps, TNS 0 after placement (ideal clocks, r11); -33.8 ps after the tree, -97.9 ps at global route, -80.4 ps (TNS -4.0 ns) after setup repair there (propagated clocks, r13) | runs r11 and r13 |
| fabric clock | 250 MHz | WNS +1,178.9 ps after placement | run r11 |
| hold at FF | no negative slack | WNS -53.7 ps, TNS -7.3 ns after the tree and its hold repair (13,175 instances added); -40.8 ps after setup repair on the global routes | run r13 |
| sustained throughput | at most 16,000 cycles per 1,000 samples | 16,000 | `signoff --only ...` at `f665956`, run test=workload |
| receive-to-corrected latency | at most 6 cycles | 2 | same |
| bit-exact output | every corrected sample equals the model | 16 of 16 bench items pass | same |
| coverage | 90% of lines and branches | 98.4% of lines, 95.5% of branches | same |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 80% | same |
| size | about 50,000 placed cells, at most 1.5 times the planned 100,000 at synthesis | 117,659 cells after synthesis (size check passes), 121,708 placed, 138,018 on r13's final database (fill and taps excluded), one scanner lane | runs r11 and r13; `signoff --only size` at `f665956` |
| outline | 3:2 at 52% starting utilization, frozen at RTL freeze | 52.00% in a 273.942 x 182.520 um core; die 276.102 x 184.680 um (50,990.5 um2) | run r11 |
| SLVT share | at most 32% of cells | 5.54% of 138,018 standard cells on the final database | `make own-checks` on r13's final database |
| pin edges, SRAM placement, halos, chains, frozen outline | as planned | 45 of 45 items pass | `make check-floorplan` on r11's placement |
| pin edges (own check) | transmit west, receive south, corrected north, AHB-Lite east | 0 of 483 ports off their edge | `make own-checks` on r13's final database |
| scan | eight chains balanced within one flop | 8 chains, 17,729 flops, every bit shifted through as expected | `make own-checks` on r11's tree database |
| four-state reset | no control output unknown after reset | pass | `make own-checks` on the synthesized netlist |
| clock tree | insertion at most 300 ps at SS, skew at most 80 ps | `clk` 521.2 to 590.7 ps at SS, skew 69.4 ps (SS) and 53.8 ps (FF) in the tree stage's estimate; on the routed design with extracted parasitics and derates, skew 145.6 ps (SS), 104.0 ps (typical), 83.4 ps (FF), insertion 610.0 ps; `hclk` skew 18.1 ps, insertion 200.9 ps | run r13, tree stage report and `make own-checks` |
| idle standard-cell power | at most 15% of full load | 22.2% (11.2 of 50.4 mW) on r13's final database, extracted parasitics, typical corner | `make idle-power` on r13's final database |
| routing on M2 to M7 | no overflow | 0 overflow at global route, 23.7% of resources, 1,088,192 um (r13, before its setup repair) | run r13 |
| routed setup and hold, IR drop, DRC, LVS, equivalence | see the specification | setup WNS -75.6 ps (TNS -3.0 ns), hold WNS -55.7 ps (TNS -11.4 ns), from the finish stage's extraction; 41,134 router violations after one pass; sign-off: equivalence passes, LVS finds 2,244 shorts, DRC 12 rule classes beyond a stock block's, IR drop had not reported | run r13 |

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
| `make cts route final views` | clock tree (`4_1_tree.odb`), port registers and repair at both corners (`4_cts.odb`), global routing (`5_1_grt.odb`), detailed routing, fill and GDS, hand-off views (LEF, Liberty for each corner, netlist, SDC) |
| `make signoff` | everything from the sources to the GDS and the views, then `signoff run signoff/pimc.toml`, the own checks and the idle power record; `ROUTE_PASSES=1` stops the detailed router after one pass, `GRT_SETUP_REPAIR=1` repairs setup on the global routes (about 50 minutes), `ROUTE_CORES` sets the detailed router's threads |
| `make idle-power` | standard-cell power with the carrier muted against the sustained workload, on a netlist from the latest database |

Results go to `build/`, which you can make a link to a cache folder. Every
stage restarts when the content of its inputs changes.

## Documents

- `doc/specification.rst`: the function, bit for bit, the slot schedule,
  clocks, resets, memories and regions.
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/design_review.rst`: the review of the plan and the case that covers each
  finding.
- `runs/`: the table of runs and a record of each run that decided something.
- `signoff/pending`: what the sign-off command still fails, with figures.

## Open items

- Routing: run r13's single router pass left 41,134 violations, most of them
  end-of-line and spacing faults on M2 and M3. The detailed router takes about two hours a pass
  at eight threads and up to 41 GB, so each run so far has stopped after one
  pass (`make ROUTE_PASSES=1`), and a routed design without violations has
  not been reached. Records r12 and r13 give the figures.
- Sign-off on r13's GDS (record r13): the scan enable reaches its 17,729
  flops with no buffer tree (the functional SDC holds it by case analysis,
  so repair leaves the net alone), 53 ports have no buffer of their own, and
  in the shift mode the hclk-to-clk image paths miss hold by up to 344 ps,
  because one tester clock drives both trees. IR drop, routing, the
  clocks, sdc, constrained and exceptions checks, and the record, had not
  reported when the run was stopped.
- `make signoff` has not yet run from an empty build folder to the GDS: r11
  did so up to detailed routing, and r13 restarted from r11's placement.
- Clock tree (run r13): `clk` insertion 590.7 ps against 300 ps at SS. The
  tree has two levels of clock gates, and the builder balances the gated
  branches with chains of up to eleven `BUFx16f` delay buffers. The root gates
  are `ICGx2`, which take 73 ps with a 149 ps output slew at SS on the
  always-on branch. `hclk` is within its targets since r13.
- Hold at FF: -55.7 ps (TNS -11.4 ns) on r13's routed design. The worst
  misses at global route were scan hops between root branches (the
  selector's run branch reaches its registers at 310 ps at FF, the update
  unit's pipeline branch at 407 ps) and receive input ports, whose budget
  counts from a reference register that arrives earlier at FF. Trial r14
  (commit `5572e3c`) stitches each root branch in turn with a lockup latch
  between branches and gives the root gates `ICGx8DC`: hold after the tree
  fell to -0.4 ps with 10,749 repair instances (13,175 in r13), but `clk`
  skew rose to 133.3 ps at SS. It has not been routed.
- Setup: -75.6 ps (TNS -3.0 ns) on r13's routed design, -80.4 ps after the
  repair on the global routes.
  The worst path runs from `rst_n` (500 ps budget) into the enable of the
  sequencer's slot gate, whose clock arrives 230 ps before the mean; then the
  sequencer's refill counter (-58.7 ps) and start copies.
- Idle power: 24.2% of full load on r11's tree database against 15%. With
  the carrier muted the always-on branch still clocks 3,050 registers and its
  share of the tree (7.6 mW of clock power, 14.3 mW in all).
- Size: 117,659 synthesized cells against about 50,000 planned. The size
  check allows 1.5 times the 100,000 cells of the limits, so it passes. The
  plan's estimate of 6,900 um2 of cells was low for the storage that the
  specification fixes.
- CI: the last landing's run took 2,570 s against the aim of 20 minutes.
  Synthesis alone takes 22 minutes of it.
- Mutants: at `f665956` one survivor in the clock root (11) and four in
  control logic (92, 94, 97, 100). Numbers 11, 92 and 94 are analysed in run
  record r02, and 97 and 100 (the selector's restore scheduling and park
  target) in record m01: neither can change an output in a reachable state.
- No run makes a selector decision for a branch whose swap is still pending,
  which the specification allows after a shorter window is written.

Known weaknesses, found by the unit tests and reviews of the code and not yet
fixed:

- An `hresetn` pulse of one to three `hclk` cycles that lands beside an
  acknowledge can make the core apply the interrupted image a second time, at
  an index that no register records. The end state is the default image.
- The receive path's estimate-order assertion can fire before the first reset
  when registers start from random values (`+verilator+rand+reset`); sign-off
  runs the RTL bench without that option.
- The AHB read path takes the held status words into `ahb_hrdata` in the
  cycle that the synchronized acknowledge is believed. It is bounded by
  `set_max_delay`, and sign-off's crossing check (on r13's global-route
  netlist) accepts it as qualified data, which it checks by structure only.
- The reset check runs on the synthesized netlist, because Icarus cannot
  compile the RTL.
- The scan shift check compares the netlist with the chain file, with
  zero-delay models built from Liberty and a hand-written clock-gate model;
  shift-mode hold is left to static timing. It simulates only the cells that
  reach clocks, the scan enable and the chains (`--full` takes all).
- The skew check takes the late arrival with derates at every clock pin, so
  its figure is about 5% pessimistic.
- The idle power record takes activity from a zero-delay simulation, so
  glitches are not counted, and it has so far run only with placement
  parasitics, not on a routed design.
