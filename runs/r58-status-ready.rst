r58: STATUS.READY after hresetn, from an empty build folder
===========================================================

Run r58 is ``make signoff`` from an empty build folder at commit
``b2149c7``, with the Makefile's pinned 14 threads on the 15-core AMD EPYC
with 47 GB and the 16 GB swap file of record r49. It lays out one RTL change
in ``rtl/pimc_ahb.sv``: a counter ``warm``, loaded with 4 by ``hresetn`` and
counting down, holds ``STATUS.READY`` at 0 until four ``hclk`` edges after
the last edge of ``hresetn``, the same quiet time after which an acknowledge
is believed. Before it, ``READY`` came straight from the busy synchronizer,
which has no reset: after a one-edge ``hresetn`` at power-on the first
``STATUS`` read could return the synchronizer's power-up value, and after
``hresetn`` in operation the first read gave 0x7 where the reset value is
0x6. No constraint or flow file changed.

The other readers of the busy synchronizer were read for the same cause and
left as they are: sending and believing already wait for the quiet time;
the busy fall only sets ``LISTS_LOST``, whose reset value is 1, and at
power-on the core is in reset, so the set is true; a ``COMMIT`` or
``SRAM_CMD`` decoded on a power-up 0 waits, and ends on the crossed level
with the same response as on a 1.

The bench case: ``bring_up`` of the resets run reads ``STATUS`` as the first
transfer after a one-edge ``hresetn`` at power-on and wants 0x6, and
``fabric_reset``'s read-first case wants 0x6 after ``hresetn`` in operation
(it checked only ``LISTS_LOST``). At ``1450ef5`` both fail: the power-on read
gives ``00000007``, and with that check turned into a note, so does the read
after the operating ``hresetn``, which fails from any power-up state.

The earlier power-up seed, 1207, lost mutant 12 on the mutants check's
netlist of this RTL (29 of 30). Seeds 1 to 1,676 were run on that netlist
with mutant 12: 125 catch it. The 71 lowest of those were run on the RTL
bench (must pass, with the always-on gate's enable flop powering up 0), on
the RTL before ``2a9a589`` (must fail) and on the unmutated netlist (must
pass). Only 588 meets all four; it also reads ``STATUS`` as ``00000007`` at
power-on on the RTL of ``1450ef5``. With seed 588 (``dc3e27e``), lock,
design, bench (16 of 16) and mutants (30 of 30; 16 of 20 in control,
survivors 92, 94, 96 and 100, as before) pass in runs of those groups alone.
The seed is a synthesis stamp input (``design.json``), of which synthesis
reads only the file list, and it changed while r58 ran, after its
synthesis.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 1.8 min
     -
   * - floorplan, scan flops, power grid
     - 1.8 min
     - 51.40% of the frozen core at the first floorplan (r57: 51.33%)
   * - global placement and stitching
     - 22.4 min
     -
   * - placement repair and legalization
     - 2.2 min
     - setup -0.6 ps at SS (1 endpoint)
   * - clock tree
     - 3.8 min
     -
   * - port registers, repair
     - 11.6 min
     - setup -48.1 ps (TNS -5.66 ns), hold -27.9 ps after 17,913 hold buffers (RSZ-0064; r57: -56.1, -3.53 ns and -30.3 after 18,849)
   * - global route, slew and hold repair
     - about 15 min
     - 0 overflow (29.70%, r57: 28.51%), 1,257,708 um of global routes (r57: 1,213,168); setup -153.8 ps (TNS -41.6 ns), -115.3 ps (TNS -37.3 ns) after 247 slew buffers; hold -26.2 ps, then +5.0 ps after 181 hold buffers
   * - detailed route
     - 112.5 min
     - 0 violations after eight passes (28,545, 3,361, 2,168, 48, 13, 12, 12, 0), peak 48,836,076 kB resident for the stage (47,691.48 MB in the router's report), 1,015,899 um of wire
   * - ECO and its extraction
     - about 8 min
     - routed setup -101.4 ps (TNS -12.8 ns), hold -23.3 ps (TNS -0.083 ns); 4,400 flavour swaps for setup, then +2.3 ps; 29 hold swaps, then hold -20.8 ps

The ECO's swaps cannot mend two hold endpoints, which it keeps and reports:
``u_select.score_word[62]`` at -20.8 ps and ``u_cfg.cfg_next[150]`` at
-12.5 ps at FF, each with over 179 ps of setup slack. A swap of the capture
flop would make them worse (-21.8 and -12.7 ps), and the ECO adds no cells.
A session of ``report_checks`` on the routed database with the ECO's
extraction (``5_route.odb`` and ``5_2_eco_routed.spef``, before the swaps,
which left these paths alone) gives both as paths from a scan input port
into a chain head's scan input: ``scan_in[4]`` through five buffers (three
hold buffers) to ``u_select.score_word[62]/SI``, -23.3 ps, and
``scan_in[5]`` to ``u_cfg.cfg_next[150]/SI``. The flow times them under its
functional constraints, with ``scan_en`` free and a minimum input delay of
0 after the clock arrival that the constraints give the port (242.7 ps at
FF), while the capture
flop of the first is clocked at 317.8 ps, behind two clock gates of the
always-on tree. Sign-off holds ``scan_en`` in its functional mode and
times shift paths under the shift constraints, so whether it sees these
misses is not known until it runs. Both were met by the global-route
stage's hold repair (+5.0 ps over the design); what moved them by about
25 ps in the detailed routes was not read.

The flow then went on to its finish and views steps. The sign-off command
was not run on r58, so no sign-off figure of it exists, and setup, hold
and the rest are not known beyond the flow's figures above.

Why the figures differ from r57's: the RTL change adds three flops and a
few gates to the register file, and the placement moved with it. Global
routes were 3.7% longer and setup on them 78 ps worse before repair, and
the detailed routes 3.5% longer (1,015,899 um against r57's 981,353 um, in
the router's report of each). The paths behind that were not read.

.. image:: ../doc/img/r58-placed.png

*Registers of run r58 after placement, coloured by unit, drawn by
``scripts/placement_picture.py`` from the placed DEF, with the colours of
the README's picture of r57. The coefficient file and the selector stay
east of the centre channel, as in r57, but part of the receive path (red)
now stands in the north-west corner between P1 and H1, the update lane
(green) spreads further north, and less of the scanner lane (blue) sits
below H2.*

.. image:: ../doc/img/r58-routed.png

*Signal and clock wires of run r58's final database, drawn by
``scripts/routed_picture.py`` from the final DEF with the supply rails and
straps left out, in the colours of the README's picture of r57 (M2 grey, M3
yellow, M4 blue, M5 green, M6 orange, M7 red, SRAMs outlined). As in r57,
M7 carries long north-south runs: here east of H1 and H0, along the centre
channel, and on both sides of the score SRAM.*
