# Kamet-PIMC

Kamet-PIMC cancels the passive intermodulation that the four transmit branches
of a 4T4R FDD radio unit leak into its four receive branches. It forms eight
third-order cross-antenna kernels `x_a * x_b * conj(x_c)` from the transmit
samples, keeps 64 lags of them in four replicated history SRAMs, and subtracts
from every received sample an adaptive filter (proportionate NLMS) over the
two kernel blocks per branch that a background scanner finds strongest. It is
one flat ASAP7 hard macro clocked at 1.0 GHz, with nine SRAMs.

**Status: not signed off.** The RTL is frozen at commit `17e31aa` and passes
every testbench run bit-exactly against the reference model. Run r15 is the
first `make signoff` from an empty build folder (stages of commit `e3b87e1`,
`NUM_CORES=12 ROUTE_CORES=8 ROUTE_PASSES=1`): synthesis, scan, floorplan,
placement, the clock tree with repair at both corners, global routing with no
overflow, one detailed-router pass (33,727 violations left), fill, the GDS,
the hand-off views and a whole `signoff run` in both modes. With the finish
stage's extraction, setup misses by 89.7 ps at the slow corner and hold by
28.8 ps at the fast corner. Of the sign-off run's checks, 20 pass (static IR
drop among them, 1.13% on VDD), 3 have nothing to judge, and drc (15 rule
classes), lvs (2,479 shorts), electrical (440 pins over the slew limit),
slack, clocks, rtl, routing (33 of 36 rule items, mostly via spacing) and
record (no row in `runs/signoff.csv` yet) fail: SIGNOFF FAIL after 5,276 s.
The own checks and the idle power record were run by hand on the same
database while the sign-off run went on. Record r15 gives the run and
`signoff/pending` every miss with its figure.

![Routed design, run r15](doc/img/routed.png)

*Routed design of run r15 after one router pass, as the finish stage draws it
(`flow/finish.tcl`), layers M2 to M7:
history SRAMs H0 to H3 in two columns around the centre channel, park SRAMs
P0 to P3 in the corners, the score SRAM on the east band.*

## Targets and results

| target | specification | result | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, with OCV | 1.0 GHz | -20.7 ps (TNS -0.69 ns) after the tree and its repair, -94.2 ps (TNS -18.0 ns) at global route without setup repair, -89.7 ps (TNS -7.2 ns) routed with the finish stage's extraction (propagated clocks); r13, with setup repair at global route: -80.4 ps there, -75.6 ps routed | runs r15 and r13 |
| fabric clock | 250 MHz | WNS +1,178.9 ps after placement | run r11 |
| hold at FF | no negative slack | -0.7 ps after the tree and its hold repair (12,238 buffers, shift-mode paths from `hclk` to `clk` included), -34.0 ps (TNS -2.6 ns) at global route, -28.8 ps (TNS -2.1 ns) routed with the finish stage's extraction | run r15 |
| sustained throughput | at most 16,000 cycles per 1,000 samples | 16,000 | `signoff --only ...` at `f665956`, run test=workload |
| receive-to-corrected latency | at most 6 cycles | 2 | same |
| bit-exact output | every corrected sample equals the model | 16 of 16 bench items pass | same |
| coverage | 90% of lines and branches | 98.4% of lines, 95.5% of branches | same |
| mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 80% | same |
| size | about 50,000 placed cells, at most 1.5 times the planned 100,000 at synthesis | 117,659 cells after synthesis (size check passes), 138,026 on r15's final database (fill, decap and taps excluded), one scanner lane | run r15 and its sign-off run |
| outline | 3:2 at 52% starting utilization, frozen at RTL freeze | 52.00% in a 273.942 x 182.520 um core (56.35% final); die 276.102 x 184.680 um (50,990.5 um2) | runs r11 and r15 |
| SLVT share | at most 32% of cells | 2.05% of 138,026 standard cells on the final database | `make own-checks` on r15's final database |
| pin edges, SRAM placement, halos, chains, frozen outline | as planned | 45 of 45 items pass | `make check-floorplan` on r11's placement |
| pin edges (own check) | transmit west, receive south, corrected north, AHB-Lite east | 0 of 483 ports off their edge | `make own-checks` on r15's final database |
| scan | eight chains balanced within one flop | 8 chains of 2,216 or 2,217 flops (17,729), every bit shifted through as expected | `make own-checks` on r15's final database |
| four-state reset | no control output unknown after reset | pass | `make own-checks` on r15's synthesized netlist |
| clock tree | insertion at most 300 ps at SS, skew at most 80 ps | on the routed design with extracted parasitics and derates, `clk` skew 140.6 ps (SS), 117.2 ps (typical), 114.4 ps (FF), insertion 558.4 ps at SS; `hclk` skew 25.4 ps, insertion 187.3 ps | `make own-checks` on r15's final database |
| idle standard-cell power | at most 15% of full load | 22.6% (11.3 of 50.1 mW) with extracted parasitics at the typical corner; idle clock 5.2 mW, registers 5.0 mW | `scripts/idle_power.py`, the script of `make idle-power`, on r15's final database |
| routing on M2 to M7 | no overflow | 0 overflow at global route, 24.1% of resources, 1,106,732 um; 33,727 violations after the detailed router's one pass (r13: 41,134) | run r15 |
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

- Routing: run r15's single router pass took 108.5 minutes at eight threads
  (41.8 GB) and left 33,727 violations, most of them end-of-line and spacing
  faults and shorts. Every run so far has stopped after one pass
  (`make ROUTE_PASSES=1`), and a routed design without violations has not
  been reached. DRC and LVS fail on that account.
- Sign-off on r15's GDS (record r15): setup -89.7 ps and hold -28.8 ps,
  the same hold misses (scan hops) in both modes; 440 pins over the slew
  limit; one port register 68.9 ps from the mean clock arrival (50 ps
  allowed) and 4 clock pins at 75.3 ps of slew (60 ps allowed) at the typical
  corner. The `rtl` check cannot pair about 1,550 flops that synthesis
  names by number, and 7 registers of the update tap differ in its random
  runs; whether only through unpaired start states has not been settled.
  Synthesis that keeps flop names is the check's own advice. The routing
  check fails 33 of 36 rule items on the unfinished wires, and the run
  wrote no record (`--record` was not given).
- Clock tree (run r15): `clk` insertion 424.9 to 544.6 ps at SS against
  300 ps, skew 119.7 ps (SS) and 114.9 ps (FF) against 80 ps after the repair
  stage. The tree has two levels of clock gates, and the builder balances the
  gated branches with chains of delay buffers. The latest sink is a park
  SRAM: the tree stage hangs each SRAM on the nearest tree net whose driver
  arrives before its target, and the wire from there adds up to 105 ps
  (record r17). The design review's own remedy, the SRAM clock pin on the
  leaf net of its input registers, has not been built. SLVT clock cells take
  about 67 ps off the insertion but leave the skew (trials r16 and r17).
- Hold at FF: -28.8 ps (TNS -2.1 ns) on r15's routed design with the finish
  stage's extraction, after 12,238 hold buffers. No ECO stage on the routed
  database exists yet.
- Setup: -89.7 ps (TNS -7.2 ns) on r15's routed design. r15 ran without the
  setup repair on the global routes (`GRT_SETUP_REPAIR=1`, about 50 minutes),
  which took r13 from -97.9 to -80.4 ps.
- `scan_en` arrived 500 ps after the mean clock in r15's global placement and
  placement, whose repair then worked on its tree (-33.7 ps there, with 1,283
  failing endpoints). The repair after the tree and global routing give it
  the whole period for setup. The flow's common constraint step still gives
  the 500 ps, because moving the setting there restarts every stage.
- Idle power: 22.6% of full load on r15's routed design against 15%. With
  the carrier muted the always-on branch still clocks its registers, and
  idle clock power (5.2 mW) and register power (5.0 mW) make up most of the
  11.3 mW.
- Size: 117,659 synthesized cells against about 50,000 planned. The size
  check allows 1.5 times the 100,000 cells of the limits, so it passes. The
  plan's estimate of 6,900 um2 of cells was low for the storage that the
  specification fixes.
- CI: the last landing's run took 2,960 s against the aim of 20 minutes.
  Global placement with timing took 42 minutes in r15 at twelve threads, and
  CI now places without timing (`PLACE_TIMING=0`); locally, beside r15's router,
  `make ci-flow` then took 1,011 s (global placement 4.1 minutes) and the
  sign-off part 1,016 s at three cores. A CI run with the change has not
  been seen yet.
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
  `set_max_delay`, and sign-off's crossing check (on r15's final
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
  glitches are not counted.
- `make own-checks OWN=folder` moves only the scan shift and reset reports:
  the Tcl checks read their folder from `OWN_REPORTS`, and the summary then
  finds no report for them.
