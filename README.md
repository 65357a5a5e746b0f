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

Run r23 (`make signoff` from an empty build folder at commit `18d2b36`, on
the frozen RTL, `NUM_CORES=7 ROUTE_CORES=8 ROUTE_PASSES=1 SIGNOFF_CORES=12`)
is still the last run taken through routing, the GDS, the views and a whole
`signoff run --record`, and the table below gives its figures unless a row
says otherwise. After one router pass (33,359 violations), the flavour-swap
ECO and fill, its sign-off run passes lock, design, size, bench, coverage,
mutants, structure, crossings, placement, equiv, gatesim, grid, macros,
power, parasitics, corners, exceptions, constrained, sdc, ir and rtl, and
leaves drc, lvs, slack, electrical, clocks and routing open.

Since r23 the flow has gained cell padding and routability-driven placement
(trial r35), heavier layer adjustments on M2 and M3 (trial r32), slew repair
on the global routes (r27), scan chains reordered by leaf clock net after
the tree (r34), bank clock gates at their sinks (r38), a 45 ps balance
window with SRAM pads rounded to nearest (r42), leaf clock buffers moved to
their registers (r43), and hold swaps to RVT in the ECO stage. On the
changed RTL, run r43 (commit `f8df0bd`) gives global routes with no
overflow, setup at -79.7 ps and hold at -8.6 ps at FF, and, on their
parasitics, `clk` skew of 69.8 ps at SS, 56.8 ps typical and 52.8 ps at FF
at the rising edge with 559.5 ps of insertion and no clock pin over 60 ps
of slew. Idle power on its repaired tree is 13.4% of full load with
placement parasitics. Run r41 (commit `13d980c`, 14 threads) took
the changed RTL into the router: 28,098 violations after its first pass of
61.5 minutes, and it was stopped 40% into the second. Run r44 resumed
`make signoff` on r43's global routes and reached 28,279 violations after
the first pass before it was stopped. No run of the changed
RTL has been routed to the end, so every routed figure below is still
r23's. Records r32 to r43 give the trials and runs, and `signoff/pending`
every miss with its figure.

![Placed registers of run r37 by unit](doc/img/placed.png)

*Registers of run r37 after placement, coloured by unit, drawn by
`scripts/placement_picture.py` from the placed DEF: scanner lane blue,
receive path red, update lane green, selector purple, coefficient file
brown, history pink, gather olive, kernel generator cyan, MAC lanes orange,
register file grey, configuration navy, sequencer black. History SRAMs H0 to
H3 stand in two columns around the centre channel, park SRAMs P0 to P3 in
the corners and the score SRAM S on the east band. The placer has no region
per unit, and it puts the coefficient file east of the channel rather than
in the west gap that the plan gives it.*

![Routed design, run r23](doc/img/routed.png)

*Signal and clock wires of run r23 after one router pass (the frozen RTL),
drawn by `scripts/routed_picture.py` from the final DEF with the supply
rails and straps left out: M2 grey, M3 yellow, M4 blue, M5 green, M6
orange, M7 red, SRAMs outlined. No run of the changed RTL has been routed
to the end yet.*

## Targets and results

| target | specification | result | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, with OCV | 1.0 GHz | r23: -0.4 ps after placement (one endpoint), -11.7 ps (TNS -0.27 ns) after the tree and its repair, -96.1 ps (TNS -14.0 ns) at global route, -120.2 ps (TNS -5.65 ns) routed; after the flavour-swap ECO (3,599 cells to SLVT) -31.2 ps on one endpoint with the finish stage's extraction; sign-off: one endpoint at SS, -31.5 ps (`rst_n` to the slot clock gate's enable), in func mode | run r23 and its sign-off run |
| fabric clock | 250 MHz | WNS +723.6 ps after placement | run r23 |
| hold at FF | no negative slack | +0.3 ps after the tree and its hold repair (7,963 buffers), -33.8 ps (TNS -0.89 ns) at global route, -35.2 ps (TNS -1.60 ns) routed with the finish stage's extraction; sign-off: -35.2 ps at FF (275 endpoints, 238 of them scan hops), -30.4 ps typical (53) and -26.8 ps at SS (10, a scan input port the worst), in both modes | run r23 and its sign-off run |
| sustained throughput | at most 16,000 cycles per 1,000 samples | 16,000 | sign-off run of r23, test=workload |
| receive-to-corrected latency | at most 6 cycles | 2 | same |
| bit-exact output | every corrected sample equals the model | 16 of 16 bench items pass | same |
| coverage | 90% of lines and branches | 98.4% of lines, 95.5% of branches | sign-off run of r18; r23's coverage check passes |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 80% | sign-off run of r18; r23's mutants check passes |
| size | about 50,000 placed cells in the requirements, corrected to 118,013 cells (the specification's Floorplan section derives it from the flops that the function fixes); the size check allows 1.5 times the limits' 100,000 at synthesis | 118,013 cells after synthesis of the frozen RTL, the corrected estimate itself (size check passes); 132,368 standard cells on r23's final database (fill, decap and taps excluded); one scanner lane; 112,449 standard cells after synthesis of the changed RTL (r36) | runs r23 and r36 |
| outline | 3:2 at 52% starting utilization, frozen at RTL freeze | 52.09% in the frozen 273.942 x 182.520 um core (55.41% final); die 276.102 x 184.680 um (50,990.5 um2); the changed RTL fills the same core to 51.25% at its first floorplan (r36) | `make own-checks` on r23; run r36 |
| SLVT share | at most 32% of cells | 5.38% of 132,368 standard cells on r23's final database, after the ECO's 3,599 swaps | `make own-checks` on r23 |
| pin edges, SRAM placement, halos, chains, frozen outline | as planned | every item passes | `make ci-flow` (floorplan check on the global placement) at `7038bc1` |
| pin edges (own check) | transmit west, receive south, corrected north, AHB-Lite east | 0 of 483 ports off their edge | `make own-checks` on r23's final database |
| scan | eight chains balanced within one flop | 8 chains of 2,213 or 2,214 flops (17,711), 8,920 shift cycles with every bit as expected | `make own-checks` on r23's final database |
| four-state reset | no control output unknown after reset | pass | `make own-checks` on r23's synthesized netlist |
| clock tree | insertion at most 600 ps at SS (the specification's budget, derived again from the root gates' enables), skew at most 80 ps at the rising edge | r23's routed design: `clk` skew 162.8 ps (SS), 114.6 ps (typical), 93.3 ps (FF) at the pins' active edges, insertion 657.6 ps at SS; `hclk` skew 24.5 ps, insertion 184.5 ps. Changed RTL with the r43 tree, on global-route parasitics: `clk` skew 69.8 ps (SS), 56.8 ps (typical), 52.8 ps (FF) at the rising edge, insertion 559.5 ps, no clock pin over 60 ps of slew at typical (worst 45.4 ps) | `make own-checks` on r23's final database; `scripts/clock_skew.tcl` on run r43's global routes |
| idle standard-cell power | at most 15% of full load | r23's routed design: 22.2% (10.9 of 49.2 mW) with extracted parasitics at the typical corner; idle clock 4.9 mW, registers 4.9 mW. Changed RTL, r43's repaired tree with placement parasitics: 13.4% (7.305 of 54.365 mW), idle clock 3.774 mW, registers 1.737 mW (an estimate) | `make idle-power` under `make signoff` on r23's final database; `scripts/idle_power.py --odb` on r43's `4_cts.odb` |
| routing on M2 to M7 | no overflow | r23: 0 overflow at global route, 24.19% of resources, 1,106,630 um; 33,359 violations after the detailed router's one pass. Changed RTL (r41): 0 overflow, 28.90%, 1,216,257 um; 28,098 violations after the router's first pass, routing to the end open | runs r23 and r41 |
| static IR drop | within 3% per rail | 1.27% worst drop on VDD (8.9 mV), 1.14% on VSS, from the sign-off run's own power | sign-off run of r23 |
| DRC, LVS, equivalence | no class beyond a stock block's, clean, equal | after one router pass: DRC 15 rule classes beyond a stock block's in the 107 windows drawn, LVS 2,323 shorts (every other LVS item passes), equivalence and the `rtl` check pass | sign-off run of r23 |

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
| `make cts route eco final views` | clock tree (`4_1_tree.odb`), port registers and repair at both corners (`4_cts.odb`), global routing (`5_1_grt.odb`), detailed routing (`5_route.odb`), the timing ECO on the routed wires (`5_2_eco.odb`, flavour swaps only), fill and GDS, hand-off views (LEF, Liberty and SPEF for each corner, the netlist with and without the physical cells, SDC for each mode), each read back in a fresh OpenROAD session |
| `make views-selftest` | the views' read-back on a timing model cut short, which it must reject |
| `make signoff` | everything from the sources to the GDS and the views, then `signoff run signoff/pimc.toml --record` with the own checks and the idle power record beside it; `ROUTE_PASSES=1` stops the detailed router after one pass, `GRT_SETUP_REPAIR=1` repairs setup on the global routes (about 50 minutes), `ROUTE_CORES` sets the detailed router's threads |
| `make idle-power` | standard-cell power with the carrier muted against the sustained workload, on a netlist from the latest database, written to `doc/idle_power.rst` as well; `RUN_NAME` names the run there (the commit by default) |
| `$PYTHON_EXE scripts/placement_picture.py DEF PNG` | the placement picture above, from a placed DEF (`3_place.def`), with a Python that has the klayout module |
| `$PYTHON_EXE scripts/routed_picture.py DEF PNG` | the routed picture above, from a routed DEF (`6_final.def`), without the supply grid |
| `make idle-power-document` | `doc/idle_power.rst` again from the figures that the last `make idle-power` left, without simulating |

Results go to `build/`, which you can make a link to a cache folder. Every
stage restarts when the content of its inputs changes. `make -j3 signoff`
writes the three timing views side by side. CI runs `make ci`; at the last
landing it passed in 982 s.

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

- Routing: no run of the changed RTL has been routed to the end, so DRC,
  LVS and the routing check keep r23's figures (one router pass, 33,359
  violations). The router's memory follows the routed share of the core,
  not its threads (trial r40), so it now runs at 14 threads. In run r41 its
  first pass took 61.5 minutes and left 28,098 violations, and its second
  pass ran no faster, as in r32, because the second and third passes
  rework every routing window. The router therefore needs about 3.5 hours,
  and a `make signoff` from an empty build folder about 6.5 to 7 hours,
  over the six hours that a session allows. Whether the router ends with no
  violation is not known yet.
- Setup: r23's one miss (-31.5 ps, `rst_n` into the enable of the slot
  clock gate) is gone from the RTL of commit `3b0d55e`: the gate now opens
  on the sequencer's `started` register. No routed run has confirmed it.
- Hold: r23's sign-off run misses hold at FF on 275 endpoints (worst
  -35.2 ps), 238 of them scan hops into `SI` pins. The chains are now
  reordered by leaf clock net after the tree, with 35 ps more hold margin
  on the SI pins that still cross leaves (trial r34), and the changed RTL
  ends at -5.8 ps (TNS -0.04 ns) at FF on the global routes (r42). The ECO
  stage now swaps the cells of failing hold paths to RVT where setup
  allows. On r23's routed design that took the misses from 275 endpoints
  (-35.2 ps) to 69 (-25.8 ps) with 266 swaps and no loss of setup.
- Clock tree: r23's routed design misses skew (162.8 ps at SS against
  80 ps) and has 70 clock pins up to 78.7 ps of slew at the typical corner.
  On the changed RTL, bank gates at their sinks (trial r38), a balance
  window of 45 ps and SRAM pads rounded to nearest (trial r42, commit
  `32e4e3f`) and leaf buffers moved to their registers (run r43, commit
  `f8df0bd`) give 69.8 ps at SS, 56.8 ps typical and 52.8 ps at FF with
  559.5 ps of insertion and no clock pin over 60 ps, on global-route
  parasitics; no routed run has this tree yet. A clock rule on M5 to M7 (trial r33) gave far worse timing
  on the global routes, and was not taken. The insertion budget is now
  600 ps at SS, derived again in the specification (*Insertion delay*) from
  the root gates' enables, because the two gate levels that idle power
  needs put the plan's 300 ps out of reach.
- `rtl` check (r23): every item passes, with one note. 725 of the 54,866
  compare points (the scanner lane's `square` registers among them) rest on
  20,000 random cycles rather than a proof. The check compares with
  `scan_en` low only.
- Electrical (r23): 177 pins over the 320 ps slew limit at SS, 131 at
  typical and 135 at FF (worst `_159672_/A2`, 412 ps at SS). The slew
  repair on the global routes (trial r27) is in the flow, and no routed
  run has used it yet.
- Idle power: 22.2% of full load on r23's routed design against 15%. The
  RTL of commit `3b0d55e` holds the receive path and the configuration unit
  by bank clock gates, and on r43's repaired tree `make idle-power` gives
  13.4% (7.305 of 54.365 mW) at the typical corner with placement
  parasitics. No routed, extracted run has measured it yet.
- Hand-off views: `views/` holds r23's abstract and timing models. The
  changed RTL changes them, so sign-off's `rebuilt` check fails until the
  views are taken from a run of the current commit.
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
  enable in the same cycle. Sign-off's setup check on r23 passed it, with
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
  `set_max_delay`, and sign-off's crossing check (on r23's final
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
- The ECO mends hold only by swapping cells of the failing paths to RVT
  where setup allows. It adds no hold buffers, because the router's pin
  access on a routed database had not ended after 35 minutes in a trial,
  so a miss larger than the swaps can take stays open.
- The idle power record takes activity from a zero-delay simulation, so
  glitches are not counted.
- The shift constraints cut hold from the `hclk` flops to the core's scan
  flops' data inputs by name (`u_ahb` holds every `hclk` flop); a new `hclk`
  flop elsewhere would need the exception widened.
- The ECO stage read its constraints before its parasitics until commit
  `89c33f2`, and r23's ECO swapped cells against port budgets taken from the
  placement estimate of the tree (-44.9 ps after its swaps, where the
  finish stage gives -31.2 ps). With the new order, trial r31 agrees with
  the finish stage within 0.1 ps; no full run has used it yet.
