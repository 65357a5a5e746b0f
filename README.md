# Kamet-PIMC

Kamet-PIMC cancels the passive intermodulation that the four transmit branches
of a 4T4R FDD radio unit leak into its four receive branches. It forms eight
third-order cross-antenna kernels `x_a * x_b * conj(x_c)` from the transmit
samples, keeps 64 lags of them in four replicated history SRAMs, and subtracts
from every received sample an adaptive filter (proportionate NLMS) over the
two kernel blocks per branch that a background scanner finds strongest. It is
one flat ASAP7 hard macro clocked at 1.0 GHz, with nine SRAMs.

**Status: not signed off.** The RTL passes every testbench run bit-exactly
against the reference model. The design is placed on the planned floorplan,
but it is about twice the planned size and misses 1.0 GHz at the slow corner;
no clock tree, routing or GDS exists yet. The sign-off figures on the sources
come from commit `5587252`; the flow figures from the runs named in the table,
whose commits are in `runs/README.rst`.

![Placed design, run r03](doc/img/placed.png)

*Placed design of run r03: history SRAMs H0 to H3 in two columns around the
centre channel, park SRAMs P0 to P3 in the corners, the score SRAM on the east
band.*

## Targets and results

| target | specification | result | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, with OCV | 1.0 GHz | WNS -380.6 ps, TNS -318.5 ns after detailed placement, ideal clocks | run r03 |
| fabric clock | 250 MHz | WNS +1,248.8 ps after placement | run r03 |
| sustained throughput | at most 16,000 cycles per 1,000 samples | 16,000 | `signoff --only lock,design,bench,mutants` at `5587252`, run test=workload |
| receive-to-corrected latency | at most 6 cycles | 2 | same |
| bit-exact output | every corrected sample equals the model | 12 of 12 runs pass | same run |
| size | about 50,000 placed cells | 111,119 cells after synthesis, one scanner lane (the update lane has since shrunk by about 7,000 cells in a trial synthesis) | run r02 |
| outline | 3:2 at 52% starting utilization | 52.00% in a 271.4 x 180.4 um core | run r03 |
| pin edges, SRAM placement, halos, chains | as planned | 45 of 45 items pass | floorplan check, run r03 |
| mutants caught | 85% of 30, 70% of 20 in control | 90% and 85% | same run |
| setup and hold at SS and FF, skew, IR drop, SLVT share, idle power | see the specification | not measured yet | |

## Using the repository

You need the machine's tools on the path: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off on the sources (lock, design, bench, mutants) beside the flow through global placement, the floorplan check, `signoff run --early` and the four-state reset simulation |
| `make bench` | `signoff run signoff/pimc.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan, scan flops, power grid, global placement with stitching, detailed placement |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make xcheck` | four-state reset simulation of the synthesized netlist (Icarus) |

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

- Timing: WNS of -380.6 ps on `clk` after placement in run r03; the kernel
  generator's operand select and multipliers, the MAC lanes and the update
  lane taps need more pipelining or a faster adder mapping. The target for
  this stage is -50 ps.
- Size: 111,119 synthesized cells against about 50,000 planned. The plan's
  estimate of 6,900 um2 of cells was low for the storage that the
  specification fixes (22,000 flops at r01).
- Six surviving mutants, listed with their analysis in run record r02; one (a carry in the update lane's squarer) still needs a test.
- Clock tree, routing, GDS, the full sign-off run, coverage, the scan shift
  simulation, skew, SLVT share and idle power are not done yet.

Known weaknesses, found by the unit tests and reviews of the code and not yet
fixed:

- An `hresetn` pulse of one to three `hclk` cycles that lands beside an
  acknowledge can make the core apply the interrupted image a second time, at
  an index that no register records. The end state is the default image.
- The receive path's estimate-order assertion can fire before the first reset
  when registers start from random values (`+verilator+rand+reset`); sign-off
  runs the RTL bench without that option.
- The AHB read path takes the held status words straight into `ahb_hrdata`
  through the address multiplexer. It is bounded by `set_max_delay`, but the
  crossing check of a full sign-off run has not judged it yet.
- The reset check runs on the synthesized netlist, because Icarus cannot
  compile the RTL.
