r28: hold margin at the SRAM inputs (trial)
===========================================

Of the 284 hold misses at FF in r18e's sign-off run, 63 are SRAM inputs,
the worst -23.6 ps on a history SRAM's write enable, and the repair after
the tree had met them all. The SRAMs' clock pins hang at the end of long
wires, which come out slower once routed than the placement estimate, and
their inputs have a 50 ps hold time. Trial r26 showed that moving the SRAM
clocks earlier costs skew, so the trial instead repairs the SRAM inputs
with 20 ps more hold margin than the rest: during the repair alone, the
SRAMs' clock pins carry 30 ps of hold uncertainty in place of the SDC's
10 ps.

It ran the repair stage of commit ``18d2b36`` so changed on r23's tree, at
four threads.

.. list-table::
   :header-rows: 1

   * - after the repair stage
     - r23
     - r28
   * - hold buffers
     - 7,963
     - 8,429
   * - setup at SS
     - -11.7 ps, TNS -0.27 ns
     - -11.7 ps, TNS -0.27 ns
   * - hold at FF
     - +0.3 ps
     - +0.3 ps
   * - worst SRAM input hold at FF
     - not reported
     - +19.3 ps (score SRAM) to +104.6 ps (P1); the history SRAMs +24.8 to +27.2 ps

The 466 extra buffers sit at the SRAM inputs. Whether 20 ps covers the
routed wires is known only after routing; no run has yet taken this stage
through routing.
