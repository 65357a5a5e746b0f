r13: a tree for hclk, and hold repair sized to the scan hops
===========================================================

Run r13 starts from r11's placement (``3_place.odb``, unchanged, since no
placement input changed) and runs the tree, repair and global-route stages
of commit ``706d812`` at six threads, beside the detailed router of r12.

Causes
------

The port root buffers were ``BUFx16f_ASAP7_75t_L``, which is also the tree
builder's root buffer. The builder skips a net that one of its own buffer
masters drives, so it built no tree on either root net::

   [WARNING CTS-0105] Net "hclk_root24662" already has clock buffer hclk_root24662. Skipping...
   [WARNING CTS-0105] Net "clk_root24661" already has clock buffer clk_root24661. Skipping...

On ``clk`` this cost little, because every register sits behind a root
gate whose output net does get a tree. Every ``hclk`` register, though, hung
on the root buffer's own net (275 fF, 150 ps of wire at the fast corner), and
the balancing step then put a chain of up to five ``BUFx4`` in front of 337
register groups (881 buffers). This is the ``hclk`` skew of 106.4 ps in r11.

A hold histogram on r11's tree database, before repair, showed that most
endpoints that the repair touched were not failing at all. Of 17,728 scan
inputs, 5,581 had negative hold slack, and 7,949 more had 10 to 20 ps, which
the 15 ps hold margin sent to repair as well. The SDC's 10 ps hold
uncertainty already stands in every check.

Changes
-------

- The clock ports get ``BUFx12_ASAP7_75t_L``, a master outside the
  builder's list, so the builder now builds a tree below it.
- Inserted clock nets are named apart from their buffers
  (``clkpad_net``, ``portclk_net``), so the netlist no longer needs the
  rename in the finish stage. The rename stays until a routed database of
  this flow has passed through the finish stage.
- The hold margin is 5 ps, and the platform's delay cells
  (``HB1xp67`` to ``HB4xp67``) are freed during hold repair only.
- Setup is repaired on the global routes, then the changed nets are routed
  again incrementally.

Results
-------

The tree stage took 7.0 minutes (11.5 in r11). ``hclk`` now needs no
balancing buffers, and ``clk`` needed 142 (135 in r11)::

   [INFO CTS-0011]  Clock net "hclk_port24662_regs" for registers has 336 sinks.
     clk round 0: 136 groups, latest 636.5 ps, 113 buffers added below 576.5 ps
     hclk round 0: 2 groups, latest 202.8 ps, 0 buffers added below 142.8 ps

The repair stage (26.1 minutes)::

   647 port registers on clk, mean arrival 586.1 ps, 20 late groups
   port registers moved in 19 groups and delayed with 10 buffers in 5.0 min, now -17.6 to 36.9 ps from the mean
   [INFO RSZ-0046] Found 8085 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8935 hold buffers.
   timing repair and legalization done in 17.9 min, 13175 hold buffers
   hclk  slow    506 sinks  insertion  171.6 to  189.0 ps, mean  177.6, skew  17.4 ps
   hclk  fast    506 sinks  insertion  103.4 to  110.2 ps, mean  106.6, skew   6.8 ps
   clk   slow  17233 sinks  insertion  521.2 to  590.7 ps, mean  543.9, skew  69.4 ps, SRAMs  529.1 to  581.4 ps
   clk   fast  17233 sinks  insertion  312.7 to  366.5 ps, mean  329.7, skew  53.8 ps, SRAMs  322.0 to  366.5 ps
   setup at slow: WNS -33.8 ps, TNS -1228.7 ps
   hold at fast: WNS -53.7 ps, TNS -7325.4 ps

The repair stage's "hold buffers" line counts every instance added by hold
repair, which is more than the resizer's own count. The worst hold paths
left are receive input ports (``rx_i[54]`` to ``u_rx.g_branch[3].in_rx[6]``,
-53.7 ps). Their budget counts from a reference register on the always-on
branch that is at the mean at the slow corner, but arrives 75 ps before the
port register at the fast one. The resizer put three buffers on the port
and stopped (RSZ-0064).

Global routing (96.2 minutes, of which 50.2 went to setup repair) ended
with no overflow before the repair; the incremental routing after it
printed no congestion table::

   M2             1032948        374641           36.27%             0 /  0 /  0
   M3             1423224        521934           36.67%             0 /  0 /  0
   Total          6422687       1519647           23.66%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1088192 um
   global route, setup at slow: WNS -97.9 ps, TNS -27062.0 ps
   global route, hold at fast: WNS -31.5 ps, TNS -3753.1 ps
   after setup repair, setup at slow: WNS -80.4 ps, TNS -4004.0 ps
   after setup repair, hold at fast: WNS -40.8 ps, TNS -7162.4 ps

The setup repair swapped 4,296 cells to a faster flavour, added 147 buffers,
and ended on the slot sequencer's stall at a clock-gate enable
(``u_seq.u_slot_gate.u_cell/ENA``), the path that the specification names
as a risk.

.. list-table::
   :header-rows: 1

   * - figure
     - r11b
     - r13
   * - ``hclk`` balancing buffers, skew at SS
     - 881, 106.4 ps
     - 0, 17.4 ps
   * - ``clk`` insertion at SS, skew at SS and FF
     - 557.8 ps, 65.0 and 60.9 ps
     - 590.7 ps, 69.4 and 53.8 ps
   * - hold endpoints found, instances added by hold repair
     - 17,167, 18,385
     - 8,085, 13,175
   * - setup and hold WNS after the tree
     - -19.3 ps, -82.5 ps
     - -33.8 ps, -53.7 ps
   * - hold TNS after the tree
     - -43.4 ns
     - -7.3 ns
   * - setup and hold WNS at global route
     - -118.4 ps, -100.2 ps
     - -97.9 ps, -31.5 ps
   * - after setup repair on the global routes
     - not run
     - -80.4 ps (TNS -4.0 ns), hold -40.8 ps
   * - wirelength at global route
     - 1,106,057 um
     - 1,088,192 um

``clk`` insertion rose by 33 ps, because the builder now also builds the
short tree from the port buffer to the root gates. Detailed routing of this
database has not run.

Paths at global route
---------------------

The worst paths were read from ``5_1_grt.odb`` with global-route
parasitics, in a session of its own. The worst setup path starts at
``rst_n``, whose 500 ps budget counts from a reference register that the
budgets place at the mean, and ends at the enable of the sequencer's slot
gate. The gate sits on the always-on branch at 313 ps, about 230 ps before
the mean, and an ``ICGx2`` wants 56 ps of setup on its enable::

   631.4 ^ u_rx.g_branch[3].in_rx[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   500.0 1131.4 v input external delay
    54.3 1307.4 ^ _202991_/Y (AO21x1_ASAP7_75t_SL)
        1307.4 ^ u_seq.u_slot_gate.u_cell/ENA (ICGx2_ASAP7_75t_L)
    21.0 1313.0 ^ u_seq.u_slot_gate.u_cell/CLK (ICGx2_ASAP7_75t_L)
   -56.0 1227.0   library setup time
                 -80.4   slack (VIOLATED)

The always-on root gate in that path takes 73.2 ps with a 149.4 ps output
slew at the slow corner, and a balancing buffer and four of the builder's
delay buffers (about 165 ps) follow it. Behind the root gate of the update
unit's branch the builder put six delay buffers ahead of the gate and five
after it. Next come the sequencer's refill counter (-58.7 ps) and its start
copies (-41.7 ps).

The worst hold misses are scan hops between root branches. One runs from a
register of the selector's run branch at 309.7 ps to the update unit's
pipeline branch at 407.1 ps, through three hold buffers::

   309.7 ^ u_select.threshold[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   376.9 v u_update.part_sum[22]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   407.1 ^ u_update.part_sum[22]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          -40.8   slack (VIOLATED)

Of the 300 worst hold endpoints, 155 are scan inputs and 56 are receive
input registers (about -31 ps each), whose budget counts from a reference
register that arrives about 75 ps before them at the fast corner.

Next changes: a lockup latch wherever a scan chain changes root branch,
stronger root gates, and a look at the budget of ``rst_n`` into early gates.

Detailed routing, one pass
--------------------------

The router ran one pass (``make ROUTE_PASSES=1``) at eight threads on this
database, from commit ``706af81``. Pin access took 13 minutes, the pass
1 hour 45 minutes (2 hours 1 minute in r12), and the stage 128 minutes with
a peak of 42.3 GB::

   [INFO DRT-0199]   Number of violations = 41134.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    461      0    465      0     33      0     14      0
   EOL                  0      0   1808      0    510      0    276      0     40      0      5      0      6
   Metal Spacing      172      0   1010      0   2505      0    751      0    259      0     20      0      6
   Recheck             31      0   7210      0   4741      0   1315      0    294      0     30      0      2
   Short                0      1   3596    129   1040     28    643     75    282      7     94      3      4
   eolKeepOut           0      0  10219      0   1706      0   1142      0    159      0     24      0     18
   [INFO DRT-0267] cpu time = 13:13:04, elapsed time = 01:44:45, memory = 39663.76 (MB), peak = 41265.25 (MB)
   Total wire length = 889396 um.
   Total number of vias = 1401720.
   detailed route: 34243 router violations, 0 antenna violations

The router's summary counts 41,134 violations and its report file 34,243
entries. Its "0 antenna violations" means that no antenna check ran, since
the technology gives no antenna rules. The routed database is kept with the
violations, so that fill, the GDS and sign-off's DRC run on it.

Fill, GDS and routed timing
---------------------------

The finish stage (12.6 minutes, 6.5 GB) placed 701,932 fillers, extracted
the routed design and timed it at both corners, merged the GDS (219 MB) and
drew ``doc/img/routed.png``::

   setup at slow: WNS -75.6 ps, TNS -3037.7 ps
   hold at fast: WNS -55.7 ps, TNS -11396.6 ps
   Design area 28307 um^2 57% utilization.
   GDS merged in 0.7 min

Sign-off and own checks
-----------------------

The hand-off views (abstract, netlist, constraints and Liberty at each
corner, one session a corner) were written in 4 minutes. A whole run of
``signoff run signoff/pimc.toml -j 10 --record`` started on the GDS at once.
The checks that had reported when this record was written, in the order
that they ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 84 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  structure    7 of 7 items passed, 123 s
   PASS  bench        16 of 16 items passed, 150 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 262 s
   PASS  placement    4 of 4 items passed, 278 s
   PASS  grid         7 of 7 items passed, 375 s
   PASS  crossings    5 of 5 items passed, 474 s
   PASS  equiv        6 of 6 items passed, 657 s
   PASS  gatesim      24 of 24 items passed, 1464 s
   FAIL  lvs          6 of 7 items passed, 1581 s
           fail shorts: 2244 shorts: VDD to VSS to _000014_ to _000035_, _002482_ to clknet_0_g_scan[0].u_scan_lane.clk_shift to rx_ready[0]12907, ...

   PASS  mutants      2 of 2 items passed, 1733 s
   PASS  power        4 of 4 items passed, 2153 s
   PASS  macros       11 of 11 items passed, 2195 s
   PASS  parasitics   3 of 3 items passed, 2208 s
   FAIL  electrical   6 of 13 items passed, 2214 s
           fail slew/func/SS: 17930 pins over; worst u_datapath.u_kgen.sample[88]$_DFF_P_/SE 895.4 ns (at most 0.32), ...
           fail port_buffers: 53 ports meet logic with no buffer or pad between: ahb_haddr[0], ahb_haddr[10], ahb_haddr[11], ahb_haddr[1], ahb_haddr[2] and 48 more
   FAIL  slack        29 of 36 items passed, 2214 s
           fail setup/func/SS: -0.075596 ns (at least 0), u_seq.phase[0]$_SDFF_PP0_/QN to u_datapath.u_coef.read_coef[46]$_SDFF_PN0_/D; 190 of 37020 endpoints miss, by 3.037 ns in all
           fail hold/func/FF: -0.05588 ns (at least 0), rx_i[35] to u_rx.g_branch[2].in_rx[3]$_DFF_P_/D; 1076 of 37016 endpoints miss, by 11.42 ns in all
           fail hold/shift/SS: -0.34447 ns (at least 0), u_ahb.image[6]$_DFF_P_/QN to u_cfg.cfg_next[6]$_SDFFE_PN1P_/D; 470 of 37020 endpoints miss, by 54.14 ns in all
   PASS  corners      11 of 11 items passed, 2214 s
   FAIL  drc          3 of 15 items passed, 2279 s
           fail rule/M4.S.2: 224 of 'Min. horizontal spacing between M4 : 40nm' at (159.62, 108.11) in pimc, ...; stock blocks have none
           fail rule/M4.AUX.3: 161 of 'M4 may not bend' at (158.12, 107.18) in pimc, ...; stock blocks have none
           fail rule/V6.S.1-2-3: 5 of 'Min. spacing between V6 : 45nm' at (163.50, 111.76) in pimc, ...; stock blocks have none (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)

The DRC deck failed 12 rule classes, with 722 markers in all; the markers
listed first lie between x 158 and 196 um, and there are far fewer than the
router counts. The V6 markers lie in the grid's M6-to-M7 via arrays. The
shorts are the router's: one pass left 5,902 shorts in its own count.

Three faults of the flow show here for the first time. The scan enable
reaches its 17,729 flops with no buffer tree, because the functional SDC
holds it by case analysis and the repair then leaves the net alone. 53 ports
have no buffer of their own. In the shift mode both clocks come from the
tester clock, so the hclk-to-clk image paths become hold checks against the
500 ps of ``clk`` tree, and miss by up to 344 ps. Routed setup (-75.6 ps)
and func hold (-55.9 ps at FF) agree with the finish stage's own figures
(-75.6 ps and -55.7 ps).

The other checks (rtl, routing, ir, clocks, sdc, constrained, exceptions,
goals and record) were still running when this record was
written, so this run gives no verdict, and ``runs/signoff.csv`` was not
written.

The own checks beside it, on the final database with extracted parasitics::

   clock_skew   verdict FAIL worst skew 145.6 ps (clk at slow, limit 80), insertion at SS hclk 200.9 ps, clk 610.0 ps (limit 300), failed at slow, typical, fast
   pin_edges    verdict PASS 0 of 483 ports off their edge, layer or span
   slvt_share   verdict PASS SLVT 5.54% of 138018 standard cells (limit 32%, fill, decap and taps excluded)
   utilization  verdict PASS 52.00% at the first floorplan (target 52 +/- 0.5), 56.28% final
   xcheck       verdict PASS four-state reset simulation
   scan_shift   verdict PASS 8 chains, 17729 flops, 8932 cycles, every scan_out bit and stage state as expected

``clk`` skew is 104.0 ps at the typical corner and 83.4 ps at the fast one.
The earliest register is ``u_seq.cfg_index[19]`` (464.4 ps at SS), the
latest ``u_update.u_tap.g_block[1].total[0]`` (610.0 ps).

The idle-to-full-load power record (``make idle-power``, 1,216 s)::

   full load     +test=workload, 13073 to 41873 ns, 50.383 mW (sequential 18.431, combinational 19.412, clock 12.541)
   idle          +test=idle, carrier muted, 13201 to 21393 ns, 11.195 mW (sequential 4.939, combinational 1.221, clock 5.036), activity from SAIF of the gate-level run
   ratio         22.2 % (at most 15 %)
